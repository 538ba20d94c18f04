// ------------------------------------------------------------------
// attn_tile.sv
// Attention tile, one query lane
// ------------------------------------------------------------------

module attn_tile
  import attn_pkg::*;
(
  input  logic                   clk_core,
  input  logic                   clk_en,
  input  logic                   rst_core_n,

  input  logic [BUS_WIDTH-1:0]   bc_data,
  input  logic                   bc_key,
  input  logic                   bc_first,
  input  logic                   bc_last,
  input  logic                   bc_qload,
  input  logic                   bc_qhalf,

  input  logic [SCALE_WIDTH-1:0] cfg_scale,

  output logic [PIXEL_WIDTH-1:0] res_data,
  output logic                   res_valid,

  input  logic                   scan_en,
  input  logic [3:0]             scan_in,
  output logic [3:0]             scan_out
);

  // ------------------------------------------------------------------
  // Root clock gate
  // ------------------------------------------------------------------
  // clk_en reaches the gate without a register, because a register
  // behind the gate could never see it rise.
  logic clk_root;
  logic rst_q;
  logic root_enable;

  assign root_enable = clk_en | ~rst_core_n | ~rst_q;

  attn_icg u_root_gate (
    .clk     (clk_core),
    .en      (root_enable),
    .test_en (scan_en),
    .gclk    (clk_root)
  );

  // ------------------------------------------------------------------
  // Pin registers
  // ------------------------------------------------------------------
  logic [BUS_WIDTH-1:0]   data_p;
  logic [SCALE_WIDTH-1:0] scale_p;
  logic                   qhalf_p;
  logic                   key_p;
  logic                   first_p;
  logic                   last_p;
  logic                   qload_p;

  always_ff @(posedge clk_root) begin
    rst_q   <= rst_core_n;
    data_p  <= bc_data;
    scale_p <= cfg_scale;
    qhalf_p <= bc_qhalf;
  end

  always_ff @(posedge clk_root) begin
    if (!rst_q) begin
      key_p   <= 1'b0;
      first_p <= 1'b0;
      last_p  <= 1'b0;
      qload_p <= 1'b0;
    end else begin
      key_p   <= bc_key;
      first_p <= bc_first;
      last_p  <= bc_last;
      qload_p <= bc_qload;
    end
  end

  // ------------------------------------------------------------------
  // Control pipeline
  // ------------------------------------------------------------------
  // Slot valid, first and last run beside the data on the root clock,
  // whatever the lane mask, so that every lane clears and hands over.
  logic key_c;
  logic key_d1;
  logic key_d2;
  logic key_s1;
  logic key_s2;
  logic key_m;
  logic key_pv;
  logic first_c;
  logic first_d1;
  logic first_d2;
  logic first_s1;
  logic first_s2;
  logic first_m;
  logic first_pv;
  logic first_acc;
  logic last_c;
  logic last_d1;
  logic last_d2;
  logic last_s1;
  logic last_s2;
  logic last_m;
  logic last_pv;
  logic last_acc;
  logic half;
  logic half_d1;
  logic slot_done_d1;

  always_ff @(posedge clk_root) begin
    if (!rst_q) begin
      key_c     <= 1'b0;
      key_d1    <= 1'b0;
      key_d2    <= 1'b0;
      key_s1    <= 1'b0;
      key_s2    <= 1'b0;
      key_m     <= 1'b0;
      key_pv    <= 1'b0;
      first_c   <= 1'b0;
      first_d1  <= 1'b0;
      first_d2  <= 1'b0;
      first_s1  <= 1'b0;
      first_s2  <= 1'b0;
      first_m   <= 1'b0;
      first_pv  <= 1'b0;
      first_acc <= 1'b0;
      last_c    <= 1'b0;
      last_d1   <= 1'b0;
      last_d2   <= 1'b0;
      last_s1   <= 1'b0;
      last_s2   <= 1'b0;
      last_m    <= 1'b0;
      last_pv   <= 1'b0;
      last_acc  <= 1'b0;
    end else begin
      key_c     <= key_p;
      key_d1    <= key_c;
      key_d2    <= key_d1 & slot_done_d1;
      key_s1    <= key_d2;
      key_s2    <= key_s1;
      key_m     <= key_s2;
      key_pv    <= key_m;
      first_c   <= first_p;
      first_d1  <= first_c;
      first_d2  <= first_d1;
      first_s1  <= first_d2;
      first_s2  <= first_s1;
      first_m   <= first_s2;
      first_pv  <= first_m;
      first_acc <= first_pv;
      last_c    <= last_p;
      last_d1   <= last_c;
      last_d2   <= last_d1;
      last_s1   <= last_d2;
      last_s2   <= last_s1;
      last_m    <= last_s2;
      last_pv   <= last_m;
      last_acc  <= last_pv;
    end
  end

  // half select
  if (HALVES == 2) begin : g_half
    logic half_c;

    // The select advances only on the lane's own key cycles, so the
    // operands hold through masked slots.
    always_ff @(posedge clk_root) begin
      if (!rst_q) begin
        half    <= 1'b0;
        half_c  <= 1'b0;
        half_d1 <= 1'b0;
      end else begin
        half    <= half ^ key_p;
        half_c  <= half;
        half_d1 <= half_c;
      end
    end

    assign slot_done_d1 = half_d1;
  end else begin : g_whole
    assign half         = 1'b0;
    assign half_d1      = 1'b0;
    assign slot_done_d1 = 1'b1;
  end

  // ------------------------------------------------------------------
  // Fine clock gates
  // ------------------------------------------------------------------
  // Stage gates carry only data that follows a valid key, so they open
  // on that valid bit and on reset.
  logic clk_query;
  logic clk_operand;
  logic clk_product;
  logic clk_sum;
  logic clk_partial;
  logic clk_logit;
  logic clk_max;
  logic clk_accumulate;
  logic clk_normalize;
  logic normalizer_busy;

  attn_icg u_query_gate (
    .clk     (clk_root),
    .en      (qload_p | first_p | last_p | ~rst_q),
    .test_en (scan_en),
    .gclk    (clk_query)
  );

  attn_icg u_operand_gate (
    .clk     (clk_root),
    .en      (key_p | first_p | last_p | ~rst_q),
    .test_en (scan_en),
    .gclk    (clk_operand)
  );

  attn_icg u_product_gate (
    .clk     (clk_root),
    .en      (key_c | ~rst_q),
    .test_en (scan_en),
    .gclk    (clk_product)
  );

  attn_icg u_sum_gate (
    .clk     (clk_root),
    .en      (key_d1 | ~rst_q),
    .test_en (scan_en),
    .gclk    (clk_sum)
  );

  attn_icg u_partial_gate (
    .clk     (clk_root),
    .en      (key_d2 | ~rst_q),
    .test_en (scan_en),
    .gclk    (clk_partial)
  );

  attn_icg u_logit_gate (
    .clk     (clk_root),
    .en      (key_s1 | ~rst_q),
    .test_en (scan_en),
    .gclk    (clk_logit)
  );

  attn_icg u_max_gate (
    .clk     (clk_root),
    .en      (key_s2 | ~rst_q),
    .test_en (scan_en),
    .gclk    (clk_max)
  );

  // The accumulators load on every opening. They open on first before
  // the first key, and on last one stage late, after the copy has been
  // taken, so they need no hold multiplexer in the loop.
  attn_icg u_accumulate_gate (
    .clk     (clk_root),
    .en      (key_pv | first_pv | last_acc | ~rst_q),
    .test_en (scan_en),
    .gclk    (clk_accumulate)
  );

  attn_icg u_normalize_gate (
    .clk     (clk_root),
    .en      (last_acc | normalizer_busy | first_acc | ~rst_q),
    .test_en (scan_en),
    .gclk    (clk_normalize)
  );

  // ------------------------------------------------------------------
  // Capture
  // ------------------------------------------------------------------
  logic [OPERAND_WIDTH-1:0] q_operand;
  logic [OPERAND_WIDTH-1:0] k_operand;
  logic [PIXEL_WIDTH-1:0]   v_capture;

  attn_tile_capture u_capture (
    .clk_query   (clk_query),
    .clk_operand (clk_operand),
    .data_p      (data_p),
    .key_p       (key_p),
    .qload_p     (qload_p),
    .qhalf_p     (qhalf_p),
    .half        (half),
    .q_operand   (q_operand),
    .k_operand   (k_operand),
    .v_capture   (v_capture)
  );

  // ------------------------------------------------------------------
  // Dot product
  // ------------------------------------------------------------------
  logic signed [SUM_WIDTH-1:0] dot_sum;

  attn_tile_dot u_dot (
    .clk_product (clk_product),
    .clk_sum     (clk_sum),
    .half_d1     (half_d1),
    .q_operand   (q_operand),
    .k_operand   (k_operand),
    .dot_sum     (dot_sum)
  );

  // ------------------------------------------------------------------
  // Scale
  // ------------------------------------------------------------------
  logic [SCALE_WIDTH-1:0]        scale_work;
  logic signed [LOGIT_WIDTH-1:0] logit;
  logic [FRACTION_BITS-1:0]      fraction;

  attn_tile_scale u_scale (
    .clk_root    (clk_root),
    .clk_sum     (clk_sum),
    .clk_partial (clk_partial),
    .clk_logit   (clk_logit),
    .rst_q       (rst_q),
    .first_c     (first_c),
    .key_d1      (key_d1),
    .scale_p     (scale_p),
    .dot_sum     (dot_sum),
    .scale_work  (scale_work),
    .logit       (logit),
    .fraction    (fraction)
  );

  // ------------------------------------------------------------------
  // Running maximum and exp2
  // ------------------------------------------------------------------
  logic [WEIGHT_WIDTH-1:0] weight;
  logic [RISE_WIDTH-1:0]   rise;
  logic                    fresh;

  attn_tile_max u_max (
    .clk_root (clk_root),
    .clk_max  (clk_max),
    .rst_q    (rst_q),
    .key_s2   (key_s2),
    .first_s2 (first_s2),
    .logit    (logit),
    .fraction (fraction),
    .weight   (weight),
    .rise     (rise),
    .fresh    (fresh)
  );

  // ------------------------------------------------------------------
  // Value delay
  // ------------------------------------------------------------------
  logic [PIXEL_WIDTH-1:0] v_max;

  attn_tile_value_delay u_value_delay (
    .clk_product (clk_product),
    .clk_sum     (clk_sum),
    .clk_partial (clk_partial),
    .clk_logit   (clk_logit),
    .clk_max     (clk_max),
    .v_capture   (v_capture),
    .v_max       (v_max)
  );

  // ------------------------------------------------------------------
  // Weighted values
  // ------------------------------------------------------------------
  logic [CHANNELS-1:0][PV_WIDTH-1:0] pv;
  logic [WEIGHT_WIDTH-1:0]           weight_pv;
  logic [CHANNELS:0][RISE_WIDTH-1:0] shift_pv;
  logic [CHANNELS:0][RISE_WIDTH-1:0] keep_pv;

  attn_tile_pv u_pv (
    .clk_root  (clk_root),
    .scan_en   (scan_en),
    .rst_q     (rst_q),
    .key_m     (key_m),
    .weight    (weight),
    .rise      (rise),
    .fresh     (fresh),
    .v_max     (v_max),
    .pv        (pv),
    .weight_pv (weight_pv),
    .shift_pv  (shift_pv),
    .keep_pv   (keep_pv)
  );

  // ------------------------------------------------------------------
  // Accumulate
  // ------------------------------------------------------------------
  logic [CHANNELS-1:0][ACC_WIDTH-1:0] accumulator;
  logic [TOTAL_WIDTH-1:0]             total;

  attn_tile_accumulate u_accumulate (
    .clk_accumulate (clk_accumulate),
    .pv             (pv),
    .weight_pv      (weight_pv),
    .shift_pv       (shift_pv),
    .keep_pv        (keep_pv),
    .accumulator    (accumulator),
    .total          (total)
  );

  // ------------------------------------------------------------------
  // Normalizer
  // ------------------------------------------------------------------
  logic [CHANNELS-1:0][QUOTIENT_BITS-1:0] quotient;
  logic [CHANNELS-1:0]                    inexact;
  logic [CHANNELS-1:0]                    negative;
  logic                                   normalizer_done;

  attn_tile_normalizer u_normalizer (
    .clk_root      (clk_root),
    .clk_normalize (clk_normalize),
    .rst_q         (rst_q),
    .scan_en       (scan_en),
    .last_acc      (last_acc),
    .accumulator   (accumulator),
    .total         (total),
    .busy          (normalizer_busy),
    .done          (normalizer_done),
    .quotient      (quotient),
    .inexact       (inexact),
    .negative      (negative)
  );

  // ------------------------------------------------------------------
  // Result
  // ------------------------------------------------------------------
  attn_tile_result u_result (
    .clk_root      (clk_root),
    .clk_normalize (clk_normalize),
    .rst_q         (rst_q),
    .scan_en       (scan_en),
    .done          (normalizer_done),
    .quotient      (quotient),
    .inexact       (inexact),
    .negative      (negative),
    .res_data      (res_data),
    .res_valid     (res_valid)
  );

  // scan chains are stitched after placement
  assign scan_out = '0;

  // ------------------------------------------------------------------
  // Assertions
  // ------------------------------------------------------------------
  // The checks assume functional operation: they wait for a reset,
  // so that a random start is not judged, are off while scan_en is
  // high, and wait for the next reset after a shift, which leaves
  // the registers holding scan data.
  bit reset_seen = 1'b0;

  always_ff @(posedge clk_core) begin
    if (scan_en)
      reset_seen <= 1'b0;
    else if (!rst_q)
      reset_seen <= 1'b1;
  end

  a_dot_operands_hold: assert property (
    @(posedge clk_core) disable iff (!rst_q || !reset_seen || scan_en)
    !key_p |=> $stable(q_operand) && $stable(k_operand)
  );

  a_scale_operands_hold: assert property (
    @(posedge clk_core) disable iff (!rst_q || !reset_seen || scan_en)
    !key_d1 |=> $stable(dot_sum) && $stable(scale_work)
  );

  a_pv_operands_hold: assert property (
    @(posedge clk_core) disable iff (!rst_q || !reset_seen || scan_en)
    !key_s2 |=> $stable(weight) && $stable(v_max)
  );

  a_normalizer_free: assert property (
    @(posedge clk_core) disable iff (!rst_q || !reset_seen || scan_en)
    last_acc |-> !normalizer_busy
  );

  if (HALVES == 2) begin : g_half_checks
    a_slot_pairs: assert property (
      @(posedge clk_core) disable iff (!rst_q || !reset_seen || scan_en)
      key_p && !half |=> key_p && $stable(data_p)
    );

    a_half_at_group_start: assert property (
      @(posedge clk_core) disable iff (!rst_q || !reset_seen || scan_en)
      first_p |-> !half
    );

    a_half_at_query: assert property (
      @(posedge clk_core) disable iff (!rst_q || !reset_seen || scan_en)
      qload_p |-> !half
    );
  end

endmodule
