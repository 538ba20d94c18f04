// ------------------------------------------------------------------
// reset_flop_cell.sv
// Behavioural model of the ASAP7 set-reset flop
// ------------------------------------------------------------------

`timescale 1ns/1ps

// The kit's model routes its pins through $setuphold delayed nets,
// which Verilator leaves undriven, so this follows the Liberty function.
module DFFASRHQNx1_ASAP7_75t_R (
  output logic QN,
  input  logic CLK,
  input  logic D,
  input  logic RESETN,
  input  logic SETN
);

  logic state;

  always_ff @(posedge CLK or negedge RESETN or negedge SETN) begin
    if (!RESETN)
      state <= 1'b0;
    else if (!SETN)
      state <= 1'b1;
    else
      state <= D;
  end

  assign QN = ~state;

endmodule
