// ------------------------------------------------------------------
// fakeram_256x128.v
// Behavioural SRAM macro for gate-level activity runs
// ------------------------------------------------------------------

`timescale 1ns/1ps

/* verilator coverage_off */
module fakeram_256x128 (
  output reg [127:0] rd_out,
  input      [7:0]   addr_in,
  input              we_in,
  input      [127:0] wd_in,
  input              clk,
  input              ce_in
);

  reg [127:0] memory [0:255];

  // The output holds its last read word between accesses, as a macro's
  // output latch does, so its pins toggle only on reads.
  always @(posedge clk)
    if (ce_in) begin
      if (we_in)
        memory[addr_in] <= wd_in;
      else
        rd_out <= memory[addr_in];
    end

endmodule
/* verilator coverage_on */
