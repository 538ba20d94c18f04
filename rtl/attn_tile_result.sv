// ------------------------------------------------------------------
// attn_tile_result.sv
// Rounding, saturation and result registers
// ------------------------------------------------------------------

module attn_tile_result
  import attn_pkg::*;
(
  input  logic                                   clk_root,
  input  logic                                   clk_normalize,
  input  logic                                   rst_q,
  input  logic                                   scan_en,
  input  logic                                   done,
  input  logic [CHANNELS-1:0][QUOTIENT_BITS-1:0] quotient,
  input  logic [CHANNELS-1:0]                    inexact,
  input  logic [CHANNELS-1:0]                    negative,
  output logic [PIXEL_WIDTH-1:0]                 res_data,
  output logic                                   res_valid
);

  // ------------------------------------------------------------------
  // Round half to even
  // ------------------------------------------------------------------
  // Rounding is symmetric, so it acts on the magnitude, and the sign
  // is applied in the same adder: -(whole + up) = ~whole + !up. A
  // magnitude of 128 occurs only for negative results, where it gives
  // -128, so the result never needs saturation.
  logic [CHANNELS-1:0][DATA_WIDTH-1:0] whole;
  logic [CHANNELS-1:0]                 round_up;
  logic [CHANNELS-1:0][DATA_WIDTH-1:0] value;

  always_comb begin
    for (int c = 0; c < CHANNELS; c++) begin
      whole[c]    = quotient[c][DATA_WIDTH:1];
      round_up[c] = quotient[c][0] & (inexact[c] | whole[c][0]);
      value[c]    = (whole[c] ^ {DATA_WIDTH{negative[c]}}) + DATA_WIDTH'(round_up[c] ^ negative[c]);
    end
  end

  // ------------------------------------------------------------------
  // Result registers
  // ------------------------------------------------------------------
  always_ff @(posedge clk_normalize) begin
    if (done) begin
      res_data <= value;
    end
  end

  always_ff @(posedge clk_root) begin
    if (!rst_q) begin
      res_valid <= 1'b0;
    end else begin
      res_valid <= done;
    end
  end

  // ------------------------------------------------------------------
  // Assertions
  // ------------------------------------------------------------------
  // The checks assume functional operation: they wait for a reset,
  // so that a random start is not judged, are off while scan_en is
  // high, and wait for the next reset after a shift, which leaves
  // the registers holding scan data.
  bit reset_seen = 1'b0;

  always_ff @(posedge clk_normalize) begin
    if (scan_en)
      reset_seen <= 1'b0;
    else if (!rst_q)
      reset_seen <= 1'b1;
  end

  for (genvar c = 0; c < CHANNELS; c++) begin : g_check
    a_result_range: assert property (
      @(posedge clk_normalize) disable iff (!rst_q || !reset_seen || scan_en)
      done |-> ({1'b0, whole[c]} + (DATA_WIDTH+1)'(round_up[c])) <= (DATA_WIDTH+1)'(127 + negative[c])
    );
  end

endmodule
