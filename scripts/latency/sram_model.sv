// ------------------------------------------------------------------
// sram_model.sv
// Behavioural model of the 256 x 128 SRAM macro
// ------------------------------------------------------------------

`timescale 1ns/1ps

// The kit's model ORs every write into the old word, so this one
// writes as the macro does. The output is unknown after a cycle
// without a read, as in the kit's model.
module fakeram_256x128 (
  output logic [127:0] rd_out,
  input  logic [7:0]   addr_in,
  input  logic         we_in,
  input  logic [127:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  logic [127:0] memory [256];

  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (we_in)
        memory[addr_in] <= wd_in;
      rd_out <= memory[addr_in];
    end else begin
      rd_out <= 'x;
    end
  end

endmodule
