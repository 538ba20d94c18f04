// ------------------------------------------------------------------
// attn_tile_normalizer.sv
// Restoring division of the sums by the weight total
// ------------------------------------------------------------------

module attn_tile_normalizer
  import attn_pkg::*;
(
  input  logic                                   clk_root,
  input  logic                                   clk_normalize,
  input  logic                                   rst_q,
  input  logic                                   scan_en,
  input  logic                                   last_acc,
  input  logic [CHANNELS-1:0][ACC_WIDTH-1:0]     accumulator,
  input  logic [TOTAL_WIDTH-1:0]                 total,
  output logic                                   busy,
  output logic                                   done,
  output logic [CHANNELS-1:0][QUOTIENT_BITS-1:0] quotient,
  output logic [CHANNELS-1:0]                    inexact,
  output logic [CHANNELS-1:0]                    negative
);

  // Quotient bits run from weight 2^7 down to 2^-1, one a step. The
  // magnitude of acc / l stays below 128.02: the rescaling floors add
  // at most 254 to |acc|, and l is at least E[63] = 16562 once any
  // rescale has happened. So the rounded magnitude is at most 128, and
  // no larger quotient bit or saturation is built.
  localparam int STEP_WIDTH   = 4;
  localparam int LAST_STEP    = DIVIDE_STEPS + 1;
  localparam int WINDOW_WIDTH = TOTAL_WIDTH;
  localparam int LOW_BITS     = QUOTIENT_BITS - 2;

  // ------------------------------------------------------------------
  // Step counter
  // ------------------------------------------------------------------
  logic [STEP_WIDTH-1:0] step;

  always_ff @(posedge clk_root) begin
    if (!rst_q) begin
      step <= '0;
    end else if (last_acc) begin
      step <= STEP_WIDTH'(1);
    end else if (done) begin
      step <= '0;
    end else if (busy) begin
      step <= step + STEP_WIDTH'(1);
    end
  end

  assign busy = step != '0;
  assign done = step == STEP_WIDTH'(LAST_STEP);

  // ------------------------------------------------------------------
  // Division steps
  // ------------------------------------------------------------------
  // The window holds the partial remainder, compared with the total in
  // place. The low dividend bits wait in the pending register, which
  // they leave from the top as quotient bits enter at the bottom.
  logic [TOTAL_WIDTH-1:0]                  divisor;
  logic [CHANNELS-1:0][WINDOW_WIDTH-1:0]   window;
  logic [CHANNELS-1:0][QUOTIENT_BITS-1:0]  pending;
  logic [CHANNELS-1:0][ACC_WIDTH-1:0]      magnitude;
  logic [CHANNELS-1:0][WINDOW_WIDTH:0]     difference;
  logic [CHANNELS-1:0]                     fits;
  logic [CHANNELS-1:0][WINDOW_WIDTH-1:0]   kept;

  always_comb begin
    for (int c = 0; c < CHANNELS; c++) begin
      magnitude[c]  = accumulator[c][ACC_WIDTH-1] ? -accumulator[c] : accumulator[c];
      difference[c] = {1'b0, window[c]} - {1'b0, divisor};
      fits[c]       = !difference[c][WINDOW_WIDTH];
      kept[c]       = fits[c] ? difference[c][WINDOW_WIDTH-1:0] : window[c];
    end
  end

  // The copy is taken as last leaves the accumulators, which are free
  // for the next group from the following cycle.
  always_ff @(posedge clk_normalize) begin
    if (last_acc) begin
      divisor <= total;
    end
    for (int c = 0; c < CHANNELS; c++) begin
      if (last_acc) begin
        window[c]   <= magnitude[c][LOW_BITS+WINDOW_WIDTH-1:LOW_BITS];
        pending[c]  <= {magnitude[c][LOW_BITS-1:0], (QUOTIENT_BITS-LOW_BITS)'(0)};
        negative[c] <= accumulator[c][ACC_WIDTH-1];
      end else begin
        window[c]   <= {kept[c][WINDOW_WIDTH-2:0], pending[c][QUOTIENT_BITS-1]};
        pending[c]  <= {pending[c][QUOTIENT_BITS-2:0], fits[c]};
      end
    end
  end

  // ------------------------------------------------------------------
  // Quotient and remainder
  // ------------------------------------------------------------------
  always_comb begin
    for (int c = 0; c < CHANNELS; c++) begin
      quotient[c] = pending[c];
      inexact[c]  = |window[c];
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
    a_quotient_range: assert property (
      @(posedge clk_normalize) disable iff (!rst_q || !reset_seen || scan_en)
      last_acc |-> (magnitude[c] >> (QUOTIENT_BITS - 1)) < ACC_WIDTH'(total)
    );
  end

endmodule
