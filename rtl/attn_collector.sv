// ------------------------------------------------------------------
// attn_collector.sv
// Result conveyor, result SRAM writes and output drain
// ------------------------------------------------------------------

module attn_collector (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  input  logic [7:0][127:0] res_data,
  input  logic [7:0]        res_valid,

  input  logic              row_start,
  input  logic              row_bank,
  output logic [1:0]        result_free,

  output logic [1:0]        r_ce,
  output logic [1:0]        r_we,
  output logic [7:0]        r_addr0,
  output logic [7:0]        r_addr1,
  output logic [127:0]      r_wdata,
  input  logic [127:0]      r_rdata0,
  input  logic [127:0]      r_rdata1,

  output logic [127:0]      m_axis_tdata,
  output logic              m_axis_tvalid,
  output logic              m_axis_tlast,
  input  logic              m_axis_tready,

  output logic [15:0]       rows_count,
  output logic              busy,

  output logic              last_pixel_written
);

  logic [1:0] claimed;
  logic [1:0] filled;

  // ------------------------------------------------------------------
  // Conveyor control
  // ------------------------------------------------------------------
  // Position n holds lane {n[0], n[2:1]}: lanes 0, 4, 1, 5, 2, 6, 3, 7 from
  // the SRAM end, so each hop stays within or next to a column pair and
  // pixel 8g + 7 is written last.
  logic       shifting;
  logic [2:0] position;
  logic [4:0] group;
  logic       write_bank;
  logic       group_done;
  logic       row_done;

  assign group_done = shifting & (position == 3'd7);
  assign row_done   = group_done & (group == 5'd31);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      shifting   <= 1'b0;
      position   <= 3'd0;
      group      <= 5'd0;
      write_bank <= 1'b0;
    end else begin
      if (res_valid[0]) begin
        shifting <= 1'b1;
        position <= 3'd0;
      end else if (shifting) begin
        position <= position + 3'd1;
        if (position == 3'd7) begin
          shifting <= 1'b0;
        end
      end
      if (group_done) begin
        group <= group + 5'd1;
      end
      if (row_done) begin
        write_bank <= ~write_bank;
      end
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

  a_conveyor_free: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen || scan_en)
    !res_valid[0] || !shifting || group_done);

  a_lanes_in_step: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen || scan_en)
    res_valid == 8'h00 || res_valid == 8'hff);

  // ------------------------------------------------------------------
  // Conveyor stages
  // ------------------------------------------------------------------
  logic [7:0][127:0] conveyor;

  for (genvar n = 0; n < 8; n++) begin : g_conveyor
    localparam int LANE = 4 * (n % 2) + n / 2;

    logic         stage_en;
    logic         stage_clk;
    logic [127:0] stage_data;

    // the tail position only loads
    if (n == 7) begin : g_tail
      assign stage_en = res_valid[LANE] | ~rst_n;

      always_ff @(posedge stage_clk) begin
        stage_data <= res_data[LANE];
      end
    end else begin : g_body
      assign stage_en = res_valid[LANE] | shifting | ~rst_n;

      always_ff @(posedge stage_clk) begin
        stage_data <= res_valid[LANE] ? res_data[LANE] : conveyor[n + 1];
      end
    end

    attn_icg u_icg (
      .clk     (clk),
      .en      (stage_en),
      .test_en (scan_en),
      .gclk    (stage_clk)
    );

    assign conveyor[n] = stage_data;
  end

  // ------------------------------------------------------------------
  // Drain read
  // ------------------------------------------------------------------
  // A read is issued every cycle on the guess that the word arriving from
  // the SRAM is kept, in the output register or in the skid. No read is
  // issued while the skid is full and a word arrives, and a word that
  // finds both registers full is read again. The read address so depends
  // on registers alone, and the late m_axis_tready drives only enables.
  logic       draining;
  logic       drain_bank;
  logic [8:0] next_word;
  logic       fetched;
  logic [8:0] issue_word;
  logic       issue;
  logic       out_free;
  logic       keep;
  logic       accept;
  logic       source_last;
  logic       drain_done;
  logic       skid_valid;

  assign out_free    = ~m_axis_tvalid | m_axis_tready;
  assign keep        = fetched & (~skid_valid | out_free);
  assign accept      = (skid_valid | fetched) & out_free;
  assign issue_word  = next_word + {8'd0, fetched};
  assign issue       = draining & ~issue_word[8] & ~(skid_valid & fetched);
  assign source_last = skid_valid ? next_word[8] : (next_word[7:0] == 8'd255);
  assign drain_done  = accept & source_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      draining   <= 1'b0;
      drain_bank <= 1'b0;
      next_word  <= 9'd0;
      fetched    <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      if (drain_done) begin
        draining   <= 1'b0;
        drain_bank <= ~drain_bank;
      end else if (!draining && filled[drain_bank]) begin
        draining  <= 1'b1;
        next_word <= 9'd0;
      end else if (keep) begin
        next_word <= next_word + 9'd1;
      end
      fetched    <= issue;
      skid_valid <= skid_valid ? (~out_free | fetched) : (fetched & ~out_free);
    end
  end

  // ------------------------------------------------------------------
  // Result SRAM ownership
  // ------------------------------------------------------------------
  // A bank is claimed at row start, passes to the drain once pixel 255 is
  // written and is free again when its last word is in the output register.
  logic [1:0] claim;
  logic [1:0] hand_over;
  logic [1:0] release_bank;

  assign claim[0]        = row_start & ~row_bank;
  assign claim[1]        = row_start & row_bank;
  assign hand_over[0]    = row_done & ~write_bank;
  assign hand_over[1]    = row_done & write_bank;
  assign release_bank[0] = drain_done & ~drain_bank;
  assign release_bank[1] = drain_done & drain_bank;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      claimed <= 2'b00;
      filled  <= 2'b00;
    end else begin
      claimed <= (claimed | claim) & ~release_bank;
      filled  <= (filled | hand_over) & ~release_bank;
    end
  end

  assign result_free = ~claimed;

  // ------------------------------------------------------------------
  // Result SRAM pins
  // ------------------------------------------------------------------
  logic [1:0] write;
  logic [1:0] read;
  logic [7:0] write_addr;

  assign write[0]   = shifting & ~write_bank;
  assign write[1]   = shifting & write_bank;
  assign read[0]    = issue & ~drain_bank;
  assign read[1]    = issue & drain_bank;
  assign write_addr = {group, position[0], position[2:1]};

  assign r_ce    = write | read;
  assign r_we    = write;
  assign r_addr0 = write[0] ? write_addr : issue_word[7:0];
  assign r_addr1 = write[1] ? write_addr : issue_word[7:0];
  assign r_wdata = conveyor[0];

  a_read_write_apart: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen || scan_en)
    (write & read) == 2'b00);

  assign last_pixel_written = group_done;

  // ------------------------------------------------------------------
  // Skid register
  // ------------------------------------------------------------------
  logic [127:0] read_data;
  logic         skid_load;
  logic         skid_clk;
  logic [127:0] skid_data;

  assign read_data = drain_bank ? r_rdata1 : r_rdata0;
  assign skid_load = fetched & (skid_valid ~^ out_free);

  attn_icg u_skid_icg (
    .clk     (clk),
    .en      (skid_load | ~rst_n),
    .test_en (scan_en),
    .gclk    (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_data <= read_data;
  end

  // ------------------------------------------------------------------
  // Output register
  // ------------------------------------------------------------------
  logic out_en;
  logic out_clk;

  assign out_en = accept | ~rst_n;

  attn_icg u_out_icg (
    .clk     (clk),
    .en      (out_en),
    .test_en (scan_en),
    .gclk    (out_clk)
  );

  always_ff @(posedge out_clk) begin
    if (!rst_n) begin
      m_axis_tlast <= 1'b0;
    end else begin
      m_axis_tlast <= source_last;
    end
  end

  always_ff @(posedge out_clk) begin
    m_axis_tdata <= skid_valid ? skid_data : read_data;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      m_axis_tvalid <= 1'b0;
    end else begin
      m_axis_tvalid <= accept | (m_axis_tvalid & ~m_axis_tready);
    end
  end

  // ------------------------------------------------------------------
  // Row count and status
  // ------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rows_count <= 16'd0;
    end else if (m_axis_tvalid & m_axis_tready & m_axis_tlast) begin
      rows_count <= rows_count + 16'd1;
    end
  end

  assign busy = (|claimed) | m_axis_tvalid;

endmodule
