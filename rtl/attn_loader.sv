// ------------------------------------------------------------------
// attn_loader.sv
// Input stream framing and Q, K, V bank fill
// ------------------------------------------------------------------

module attn_loader (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic [127:0] s_axis_tdata,
  input  logic         s_axis_tvalid,
  input  logic         s_axis_tlast,
  input  logic         s_axis_tuser,
  output logic         s_axis_tready,

  input  logic [1:0]   bank_release,
  output logic [1:0]   bank_ready,

  output logic [1:0]   q_write,
  output logic [1:0]   k_write,
  output logic [1:0]   v_write,
  output logic [7:0]   write_addr,
  output logic [127:0] write_data,

  output logic [15:0]  error_count
);

  localparam logic [1:0] PACKET_Q = 2'd0;
  localparam logic [1:0] PACKET_K = 2'd1;
  localparam logic [1:0] PACKET_V = 2'd2;

  logic         accept;
  logic         beat_valid;
  logic [127:0] beat_data;
  logic         beat_last;
  logic         beat_user;

  logic         synced;
  logic [1:0]   packet;
  logic [7:0]   pixel;
  logic         fill_bank;
  logic [1:0]   bank_full;

  // ------------------------------------------------------------------
  // Clock gates
  // ------------------------------------------------------------------
  logic capture_en;
  logic capture_clk;
  logic control_en;
  logic control_clk;

  assign accept     = s_axis_tvalid & s_axis_tready;
  assign capture_en = accept | ~rst_n;
  assign control_en = accept | beat_valid | ~rst_n;

  attn_icg u_capture_icg (
    .clk     (clk),
    .en      (capture_en),
    .test_en (scan_en),
    .gclk    (capture_clk)
  );

  attn_icg u_control_icg (
    .clk     (clk),
    .en      (control_en),
    .test_en (scan_en),
    .gclk    (control_clk)
  );

  // ------------------------------------------------------------------
  // Boundary capture
  // ------------------------------------------------------------------
  always_ff @(posedge capture_clk) begin
    beat_data <= s_axis_tdata;
    beat_last <= s_axis_tlast;
    beat_user <= s_axis_tuser;
  end

  // ------------------------------------------------------------------
  // Framing
  // ------------------------------------------------------------------
  logic       at_row_start;
  logic       store;
  logic       user_error;
  logic       start_error;
  logic       last_error;
  logic [1:0] target_packet;
  logic [7:0] target_pixel;
  logic       target_end;
  logic       row_done;

  // A beat with tuser is always taken as Q pixel 0
  assign at_row_start  = (packet == PACKET_Q) & (pixel == 8'd0);
  assign target_packet = beat_user ? PACKET_Q : packet;
  assign target_pixel  = beat_user ? 8'd0 : pixel;
  assign target_end    = ~beat_user & (pixel == 8'd255);

  assign store       = beat_valid & (beat_user | (synced & ~at_row_start));
  assign user_error  = beat_valid & synced & beat_user & ~at_row_start;
  assign start_error = beat_valid & synced & ~beat_user & at_row_start;
  assign last_error  = store & (beat_last ^ target_end);
  assign row_done    = store & target_end & beat_last & (packet == PACKET_V);

  always_ff @(posedge control_clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
      synced     <= 1'b0;
      packet     <= PACKET_Q;
      pixel      <= 8'd0;
      fill_bank  <= 1'b0;
    end else begin
      beat_valid <= accept;
      if (start_error | last_error) begin
        synced <= 1'b0;
        packet <= PACKET_Q;
        pixel  <= 8'd0;
      end else if (store) begin
        synced <= 1'b1;
        if (target_end) begin
          packet <= (packet == PACKET_V) ? PACKET_Q : packet + 2'd1;
          pixel  <= 8'd0;
        end else begin
          packet <= target_packet;
          pixel  <= target_pixel + 8'd1;
        end
      end
      if (row_done) begin
        fill_bank <= ~fill_bank;
      end
    end
  end

  // ------------------------------------------------------------------
  // Error count
  // ------------------------------------------------------------------
  // A misplaced tuser and a misplaced tlast on one beat are two errors
  logic [1:0]  error_step;
  logic [16:0] error_sum;

  assign error_step = {1'b0, user_error | start_error} + {1'b0, last_error};
  assign error_sum  = {1'b0, error_count} + {15'd0, error_step};

  // saturates at 0xffff
  always_ff @(posedge control_clk) begin
    if (!rst_n) begin
      error_count <= 16'd0;
    end else begin
      error_count <= error_sum[15:0] | {16{error_sum[16]}};
    end
  end

  // ------------------------------------------------------------------
  // SRAM writes
  // ------------------------------------------------------------------
  assign q_write[0] = store & (target_packet == PACKET_Q) & ~fill_bank;
  assign q_write[1] = store & (target_packet == PACKET_Q) & fill_bank;
  assign k_write[0] = store & (target_packet == PACKET_K) & ~fill_bank;
  assign k_write[1] = store & (target_packet == PACKET_K) & fill_bank;
  assign v_write[0] = store & (target_packet == PACKET_V) & ~fill_bank;
  assign v_write[1] = store & (target_packet == PACKET_V) & fill_bank;
  assign write_addr = target_pixel;
  assign write_data = beat_data;

  // ------------------------------------------------------------------
  // Bank state
  // ------------------------------------------------------------------
  logic [1:0] bank_done;

  assign bank_done[0] = row_done & ~fill_bank;
  assign bank_done[1] = row_done & fill_bank;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_full <= 2'b00;
    end else begin
      bank_full <= (bank_full | bank_done) & ~bank_release;
    end
  end

  assign bank_ready = bank_full;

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

  a_fill_bank_free: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen || scan_en)
    !store || !bank_full[fill_bank]);

  // ------------------------------------------------------------------
  // Ready
  // ------------------------------------------------------------------
  // The beat offered now may be V pixel 255. If it is taken, ready drops
  // unless the other bank is free, because ready must fall one cycle before
  // the row's completion moves the fill to that bank.
  logic fill_free;
  logic other_free;
  logic next_is_end;
  logic ready_next;

  assign fill_free   = ~bank_full[fill_bank];
  assign other_free  = ~bank_full[~fill_bank];
  assign next_is_end = synced & (packet == PACKET_V) & (beat_valid ? (pixel == 8'd254) : (pixel == 8'd255));
  assign ready_next  = (row_done | (accept & next_is_end)) ? other_free : fill_free;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s_axis_tready <= 1'b0;
    end else begin
      s_axis_tready <= ready_next;
    end
  end

endmodule
