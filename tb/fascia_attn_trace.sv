// ------------------------------------------------------------------
// fascia_attn_trace.sv
// Testbench wrapper with trace probes
// ------------------------------------------------------------------

`timescale 1ns/1ps

module fascia_attn_trace;

  import attn_pkg::*;

  fascia_attn_tb bench ();

  // ------------------------------------------------------------------
  // Trace file
  // ------------------------------------------------------------------
  // Built with --trace-depth 1, so only the probes of this module and
  // its blocks are written, never the bench or the design below.
  string trace_file;

  initial begin
    if (!$value$plusargs("trace=%s", trace_file))
      $fatal(1, "fascia_attn_trace: +trace=FILE is required");
    $dumpfile(trace_file);
    $dumpvars(1, fascia_attn_trace);
  end

  // ------------------------------------------------------------------
  // Clock and reset
  // ------------------------------------------------------------------
  logic clk_core;
  logic core_rst_n;

  assign clk_core   = bench.clk_core;
  assign core_rst_n = bench.dut.core_rst_n;

  // ------------------------------------------------------------------
  // Key and result SRAM pins
  // ------------------------------------------------------------------
`ifdef ATTN_TRACE_LATENCY
  if (1) begin : latency
    logic       k0_ce;
    logic       k0_we;
    logic [7:0] k0_addr;
    logic       k1_ce;
    logic       k1_we;
    logic [7:0] k1_addr;
    logic       r0_ce;
    logic       r0_we;
    logic [7:0] r0_addr;
    logic       r1_ce;
    logic       r1_we;
    logic [7:0] r1_addr;
    logic       last_key_out;
    logic       last_pixel_written;
    logic [7:0] row_window;

    assign k0_ce              = bench.dut.u_k0.ce;
    assign k0_we              = bench.dut.u_k0.we;
    assign k0_addr            = bench.dut.u_k0.addr;
    assign k1_ce              = bench.dut.u_k1.ce;
    assign k1_we              = bench.dut.u_k1.we;
    assign k1_addr            = bench.dut.u_k1.addr;
    assign r0_ce              = bench.dut.u_r0.ce;
    assign r0_we              = bench.dut.u_r0.we;
    assign r0_addr            = bench.dut.u_r0.addr;
    assign r1_ce              = bench.dut.u_r1.ce;
    assign r1_we              = bench.dut.u_r1.we;
    assign r1_addr            = bench.dut.u_r1.addr;
    assign last_key_out       = bench.dut.last_key_out;
    assign last_pixel_written = bench.dut.last_pixel_written;
    assign row_window         = bench.dut.u_feeder.window;
  end
`endif

  // ------------------------------------------------------------------
  // Multiplier operands of every tile
  // ------------------------------------------------------------------
`ifdef ATTN_TRACE_TOGGLES
`define TILE_PROBES(n) \
  if (1) begin : tile``n \
    logic                          clk_en; \
    logic                          rst_q; \
    logic                          key_p; \
    logic                          key_d1; \
    logic                          key_s2; \
    logic [OPERAND_WIDTH-1:0]      q_operand; \
    logic [OPERAND_WIDTH-1:0]      k_operand; \
    logic signed [SUM_WIDTH-1:0]   dot_sum; \
    logic [SCALE_WIDTH-1:0]        scale_work; \
    logic [WEIGHT_WIDTH-1:0]       weight; \
    logic [PIXEL_WIDTH-1:0]        v_max; \
    assign clk_en     = bench.dut.u_tile``n.clk_en; \
    assign rst_q      = bench.dut.u_tile``n.rst_q; \
    assign key_p      = bench.dut.u_tile``n.key_p; \
    assign key_d1     = bench.dut.u_tile``n.key_d1; \
    assign key_s2     = bench.dut.u_tile``n.key_s2; \
    assign q_operand  = bench.dut.u_tile``n.q_operand; \
    assign k_operand  = bench.dut.u_tile``n.k_operand; \
    assign dot_sum    = bench.dut.u_tile``n.dot_sum; \
    assign scale_work = bench.dut.u_tile``n.scale_work; \
    assign weight     = bench.dut.u_tile``n.weight; \
    assign v_max      = bench.dut.u_tile``n.v_max; \
  end

  `TILE_PROBES(0)
  `TILE_PROBES(1)
  `TILE_PROBES(2)
  `TILE_PROBES(3)
  `TILE_PROBES(4)
  `TILE_PROBES(5)
  `TILE_PROBES(6)
  `TILE_PROBES(7)

`undef TILE_PROBES
`endif

endmodule
