// ------------------------------------------------------------------
// attn_spine.sv
// Broadcast pipeline and tile clock enables
// ------------------------------------------------------------------

module attn_spine (
  input  logic           clk,
  input  logic           rst_n,
  input  logic           scan_en,

  input  logic           row_busy,
  input  logic           group_issued,
  input  logic           group_returned,

  input  logic [255:0]   launch_data,
  input  logic [7:0]     launch_key,
  input  logic [7:0]     launch_qload,
  input  logic           launch_first,
  input  logic           launch_last,
  input  logic [15:0]    row_scale,

  output logic [3:0]         pair_clk_en,
  output logic [3:0][255:0]  pair_data,
  output logic [7:0]         bc_key,
  output logic [7:0]         bc_qload,
  output logic [3:0]         pair_first,
  output logic [3:0]         pair_last,
  output logic [3:0][15:0]   pair_scale
);

  // ------------------------------------------------------------------
  // Tile run window
  // ------------------------------------------------------------------
  // Groups issued and not yet returned keep the tiles clocked until their
  // results are out. The clock enable reaches a tile three cycles after the
  // row starts and falls four cycles after its last result.
  logic [2:0] pending;
  logic       run;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= 3'd0;
      run     <= 1'b0;
    end else begin
      pending <= pending + {2'd0, group_issued} - {2'd0, group_returned};
      run     <= row_busy | (pending != 3'd0);
    end
  end

  // The checks assume functional operation: they wait for a reset,
  // so that a random start is not judged, are off while scan_en is
  // high, and wait for the next reset after a shift, which leaves
  // the registers holding scan data.
  bit reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (scan_en)
      reset_seen <= 1'b0;
    else if (!rst_n)
      reset_seen <= 1'b1;
  end

  a_pending_range: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen || scan_en)
    !(group_returned && !group_issued && pending == 3'd0) && !(group_issued && pending == 3'd7));

  // ------------------------------------------------------------------
  // Column pairs
  // ------------------------------------------------------------------
  // Lanes p and p + 4 face each other across the spine at column pair p.
  // Each pair has its own instance, so synthesis cannot merge the copies and
  // every copy drives only its two tiles.
  for (genvar p = 0; p < 4; p++) begin : g_pair
    attn_spine_stage u_stage (
      .clk       (clk),
      .rst_n     (rst_n),
      .scan_en   (scan_en),
      .run       (run),
      .in_data   (launch_data),
      .in_key    ({launch_key[p + 4], launch_key[p]}),
      .in_qload  ({launch_qload[p + 4], launch_qload[p]}),
      .in_first  (launch_first),
      .in_last   (launch_last),
      .in_scale  (row_scale),
      .clk_en    (pair_clk_en[p]),
      .out_data  (pair_data[p]),
      .out_key   ({bc_key[p + 4], bc_key[p]}),
      .out_qload ({bc_qload[p + 4], bc_qload[p]}),
      .out_first (pair_first[p]),
      .out_last  (pair_last[p]),
      .out_scale (pair_scale[p])
    );
  end

endmodule
