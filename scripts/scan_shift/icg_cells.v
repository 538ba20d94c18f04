// ------------------------------------------------------------------
// icg_cells.v
// ASAP7 integrated clock gate models
// ------------------------------------------------------------------
// Liberty gives these cells only as a statetable, which Yosys cannot
// read. The enable latch is transparent while CLK is low.

`define ASAP7_ICG(name) \
module name (GCLK, CLK, ENA, SE); \
  output GCLK; \
  input  CLK; \
  input  ENA; \
  input  SE; \
  reg    enable_latch; \
  always @(CLK or ENA or SE) \
    if (CLK === 1'b0) \
      enable_latch <= ENA | SE; \
  assign GCLK = CLK & enable_latch; \
endmodule

`ASAP7_ICG(ICGx1_ASAP7_75t_R)
`ASAP7_ICG(ICGx2_ASAP7_75t_R)
`ASAP7_ICG(ICGx2p67DC_ASAP7_75t_R)
`ASAP7_ICG(ICGx3_ASAP7_75t_R)
`ASAP7_ICG(ICGx4_ASAP7_75t_R)
`ASAP7_ICG(ICGx4DC_ASAP7_75t_R)
`ASAP7_ICG(ICGx5_ASAP7_75t_R)
`ASAP7_ICG(ICGx5p33DC_ASAP7_75t_R)
`ASAP7_ICG(ICGx6p67DC_ASAP7_75t_R)
`ASAP7_ICG(ICGx8DC_ASAP7_75t_R)

`ASAP7_ICG(ICGx1_ASAP7_75t_L)
`ASAP7_ICG(ICGx2_ASAP7_75t_L)
`ASAP7_ICG(ICGx2p67DC_ASAP7_75t_L)
`ASAP7_ICG(ICGx3_ASAP7_75t_L)
`ASAP7_ICG(ICGx4_ASAP7_75t_L)
`ASAP7_ICG(ICGx4DC_ASAP7_75t_L)
`ASAP7_ICG(ICGx5_ASAP7_75t_L)
`ASAP7_ICG(ICGx5p33DC_ASAP7_75t_L)
`ASAP7_ICG(ICGx6p67DC_ASAP7_75t_L)
`ASAP7_ICG(ICGx8DC_ASAP7_75t_L)

`ASAP7_ICG(ICGx1_ASAP7_75t_SL)
`ASAP7_ICG(ICGx2_ASAP7_75t_SL)
`ASAP7_ICG(ICGx2p67DC_ASAP7_75t_SL)
`ASAP7_ICG(ICGx3_ASAP7_75t_SL)
`ASAP7_ICG(ICGx4_ASAP7_75t_SL)
`ASAP7_ICG(ICGx4DC_ASAP7_75t_SL)
`ASAP7_ICG(ICGx5_ASAP7_75t_SL)
`ASAP7_ICG(ICGx5p33DC_ASAP7_75t_SL)
`ASAP7_ICG(ICGx6p67DC_ASAP7_75t_SL)
`ASAP7_ICG(ICGx8DC_ASAP7_75t_SL)

`undef ASAP7_ICG
