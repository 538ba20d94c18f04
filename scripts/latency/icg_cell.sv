// ------------------------------------------------------------------
// icg_cell.sv
// Behavioural model of the ASAP7 clock gate
// ------------------------------------------------------------------

`timescale 1ns/1ps

// The kit's model routes its pins through $setuphold delayed nets,
// which Verilator leaves undriven, so this follows the Liberty function.
module ICGx1_ASAP7_75t_R (
  output logic GCLK,
  input  logic CLK,
  input  logic ENA,
  input  logic SE
);

  logic enable_latch;

  always_latch begin
    if (!CLK)
      enable_latch = ENA | SE;
  end

  assign GCLK = CLK & enable_latch;

endmodule
