// ------------------------------------------------------------------
// fascia_attn.sv
// Attention engine top level
// ------------------------------------------------------------------

module fascia_attn (
  input  logic          clk_core,
  input  logic          rst_core_n,
  input  logic          pclk,
  input  logic          presetn,

  input  logic [127:0]  s_axis_tdata,
  input  logic          s_axis_tvalid,
  input  logic          s_axis_tlast,
  input  logic          s_axis_tuser,
  output logic          s_axis_tready,

  output logic [127:0]  m_axis_tdata,
  output logic          m_axis_tvalid,
  output logic          m_axis_tlast,
  input  logic          m_axis_tready,

  input  logic          apb_psel,
  input  logic          apb_penable,
  input  logic          apb_pwrite,
  input  logic [7:0]    apb_paddr,
  input  logic [31:0]   apb_pwdata,
  output logic [31:0]   apb_prdata,
  output logic          apb_pready,
  output logic          apb_pslverr,

  input  logic          scan_en,
  input  logic [35:0]   scan_in,
  output logic [35:0]   scan_out
);

  // ------------------------------------------------------------------
  // Reset synchronizers
  // ------------------------------------------------------------------
  logic core_rst_n;
  logic apb_rst_n;

  attn_reset_sync u_core_reset (
    .clk       (clk_core),
    .rst_in_n  (rst_core_n),
    .scan_en   (scan_en),
    .rst_out_n (core_rst_n)
  );

  attn_reset_sync u_apb_reset (
    .clk       (pclk),
    .rst_in_n  (presetn),
    .scan_en   (scan_en),
    .rst_out_n (apb_rst_n)
  );

  // ------------------------------------------------------------------
  // Internal nets
  // ------------------------------------------------------------------
  logic [1:0]        bank_ready;
  logic [1:0]        bank_release;
  logic [1:0]        load_q_write;
  logic [1:0]        load_k_write;
  logic [1:0]        load_v_write;
  logic [7:0]        load_addr;
  logic [127:0]      load_data;
  logic [15:0]       error_count;

  logic [1:0]        result_free;
  logic              row_start;
  logic              row_bank;
  logic              feed_busy;
  logic              group_issued;
  logic [1:0]        feed_q_read;
  logic [7:0]        feed_q_addr;
  logic [1:0]        feed_kv_read;
  logic [7:0]        feed_kv_addr;
  logic [255:0]      launch_data;
  logic [7:0]        launch_key;
  logic [7:0]        launch_qload;
  logic              launch_first;
  logic              launch_last;
  logic [15:0]       row_scale;
  logic              last_key_out;

  logic [3:0]        pair_clk_en;
  logic [3:0][255:0] pair_data;
  logic [7:0]        bc_key;
  logic [7:0]        bc_qload;
  logic [3:0]        pair_first;
  logic [3:0]        pair_last;
  logic [3:0][15:0]  pair_scale;

  logic [7:0][127:0] res_data;
  logic [7:0]        res_valid;
  logic [7:0][3:0]   tile_scan_out;

  logic [1:0]        r_ce;
  logic [1:0]        r_we;
  logic [7:0]        r_addr0;
  logic [7:0]        r_addr1;
  logic [127:0]      r_wdata;
  logic [15:0]       rows_count;
  logic              collect_busy;
  logic              last_pixel_written;

  logic              shadow_valid;
  logic [7:0]        shadow_window;
  logic [15:0]       shadow_scale;
  logic [7:0]        cfg_window;
  logic [15:0]       cfg_scale;
  logic              cfg_write;
  logic              cfg_pending;
  logic              status_busy;
  logic [15:0]       status_rows;
  logic [15:0]       status_errors;

  logic [127:0]      q_rdata0;
  logic [127:0]      q_rdata1;
  logic [127:0]      k_rdata0;
  logic [127:0]      k_rdata1;
  logic [127:0]      v_rdata0;
  logic [127:0]      v_rdata1;
  logic [127:0]      r_rdata0;
  logic [127:0]      r_rdata1;

  // ------------------------------------------------------------------
  // Loader
  // ------------------------------------------------------------------
  attn_loader u_loader (
    .clk           (clk_core),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tuser  (s_axis_tuser),
    .s_axis_tready (s_axis_tready),
    .bank_release  (bank_release),
    .bank_ready    (bank_ready),
    .q_write       (load_q_write),
    .k_write       (load_k_write),
    .v_write       (load_v_write),
    .write_addr    (load_addr),
    .write_data    (load_data),
    .error_count   (error_count)
  );

  // ------------------------------------------------------------------
  // Feeder
  // ------------------------------------------------------------------
  attn_feeder u_feeder (
    .clk            (clk_core),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .bank_ready     (bank_ready),
    .result_free    (result_free),
    .config_valid   (shadow_valid),
    .config_window  (shadow_window),
    .config_scale   (shadow_scale),
    .bank_release   (bank_release),
    .row_start      (row_start),
    .row_bank       (row_bank),
    .busy           (feed_busy),
    .group_issued   (group_issued),
    .q_read         (feed_q_read),
    .q_addr         (feed_q_addr),
    .q_rdata0       (q_rdata0),
    .q_rdata1       (q_rdata1),
    .kv_read        (feed_kv_read),
    .kv_addr        (feed_kv_addr),
    .k_rdata0       (k_rdata0),
    .k_rdata1       (k_rdata1),
    .v_rdata0       (v_rdata0),
    .v_rdata1       (v_rdata1),
    .launch_data    (launch_data),
    .launch_key     (launch_key),
    .launch_qload   (launch_qload),
    .launch_first   (launch_first),
    .launch_last    (launch_last),
    .row_scale      (row_scale),
    .last_key_out   (last_key_out)
  );

  // ------------------------------------------------------------------
  // Input SRAMs
  // ------------------------------------------------------------------
  // The feeder reads a bank only once the loader has filled it, so its read
  // strobe alone selects the address.
  attn_sram u_q0 (
    .clk   (clk_core),
    .ce    (load_q_write[0] | feed_q_read[0]),
    .we    (load_q_write[0]),
    .addr  (feed_q_read[0] ? feed_q_addr : load_addr),
    .wdata (load_data),
    .rdata (q_rdata0)
  );

  attn_sram u_q1 (
    .clk   (clk_core),
    .ce    (load_q_write[1] | feed_q_read[1]),
    .we    (load_q_write[1]),
    .addr  (feed_q_read[1] ? feed_q_addr : load_addr),
    .wdata (load_data),
    .rdata (q_rdata1)
  );

  attn_sram u_k0 (
    .clk   (clk_core),
    .ce    (load_k_write[0] | feed_kv_read[0]),
    .we    (load_k_write[0]),
    .addr  (feed_kv_read[0] ? feed_kv_addr : load_addr),
    .wdata (load_data),
    .rdata (k_rdata0)
  );

  attn_sram u_k1 (
    .clk   (clk_core),
    .ce    (load_k_write[1] | feed_kv_read[1]),
    .we    (load_k_write[1]),
    .addr  (feed_kv_read[1] ? feed_kv_addr : load_addr),
    .wdata (load_data),
    .rdata (k_rdata1)
  );

  attn_sram u_v0 (
    .clk   (clk_core),
    .ce    (load_v_write[0] | feed_kv_read[0]),
    .we    (load_v_write[0]),
    .addr  (feed_kv_read[0] ? feed_kv_addr : load_addr),
    .wdata (load_data),
    .rdata (v_rdata0)
  );

  attn_sram u_v1 (
    .clk   (clk_core),
    .ce    (load_v_write[1] | feed_kv_read[1]),
    .we    (load_v_write[1]),
    .addr  (feed_kv_read[1] ? feed_kv_addr : load_addr),
    .wdata (load_data),
    .rdata (v_rdata1)
  );

  // ------------------------------------------------------------------
  // Spine
  // ------------------------------------------------------------------
  attn_spine u_spine (
    .clk            (clk_core),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .row_busy       (feed_busy),
    .group_issued   (group_issued),
    .group_returned (res_valid[0]),
    .launch_data    (launch_data),
    .launch_key     (launch_key),
    .launch_qload   (launch_qload),
    .launch_first   (launch_first),
    .launch_last    (launch_last),
    .row_scale      (row_scale),
    .pair_clk_en    (pair_clk_en),
    .pair_data      (pair_data),
    .bc_key         (bc_key),
    .bc_qload       (bc_qload),
    .pair_first     (pair_first),
    .pair_last      (pair_last),
    .pair_scale     (pair_scale)
  );

  // ------------------------------------------------------------------
  // Tiles
  // ------------------------------------------------------------------
  // Lane k sits at column pair k mod 4. Even lanes take the low half of a
  // query cycle and odd lanes the high half.
  attn_tile u_tile0 (
    .clk_core   (clk_core),
    .clk_en     (pair_clk_en[0]),
    .rst_core_n (core_rst_n),
    .bc_data    (pair_data[0]),
    .bc_key     (bc_key[0]),
    .bc_first   (pair_first[0]),
    .bc_last    (pair_last[0]),
    .bc_qload   (bc_qload[0]),
    .bc_qhalf   (1'b0),
    .cfg_scale  (pair_scale[0]),
    .res_data   (res_data[0]),
    .res_valid  (res_valid[0]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[3:0]),
    .scan_out   (tile_scan_out[0])
  );

  attn_tile u_tile1 (
    .clk_core   (clk_core),
    .clk_en     (pair_clk_en[1]),
    .rst_core_n (core_rst_n),
    .bc_data    (pair_data[1]),
    .bc_key     (bc_key[1]),
    .bc_first   (pair_first[1]),
    .bc_last    (pair_last[1]),
    .bc_qload   (bc_qload[1]),
    .bc_qhalf   (1'b1),
    .cfg_scale  (pair_scale[1]),
    .res_data   (res_data[1]),
    .res_valid  (res_valid[1]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[7:4]),
    .scan_out   (tile_scan_out[1])
  );

  attn_tile u_tile2 (
    .clk_core   (clk_core),
    .clk_en     (pair_clk_en[2]),
    .rst_core_n (core_rst_n),
    .bc_data    (pair_data[2]),
    .bc_key     (bc_key[2]),
    .bc_first   (pair_first[2]),
    .bc_last    (pair_last[2]),
    .bc_qload   (bc_qload[2]),
    .bc_qhalf   (1'b0),
    .cfg_scale  (pair_scale[2]),
    .res_data   (res_data[2]),
    .res_valid  (res_valid[2]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[11:8]),
    .scan_out   (tile_scan_out[2])
  );

  attn_tile u_tile3 (
    .clk_core   (clk_core),
    .clk_en     (pair_clk_en[3]),
    .rst_core_n (core_rst_n),
    .bc_data    (pair_data[3]),
    .bc_key     (bc_key[3]),
    .bc_first   (pair_first[3]),
    .bc_last    (pair_last[3]),
    .bc_qload   (bc_qload[3]),
    .bc_qhalf   (1'b1),
    .cfg_scale  (pair_scale[3]),
    .res_data   (res_data[3]),
    .res_valid  (res_valid[3]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[15:12]),
    .scan_out   (tile_scan_out[3])
  );

  attn_tile u_tile4 (
    .clk_core   (clk_core),
    .clk_en     (pair_clk_en[0]),
    .rst_core_n (core_rst_n),
    .bc_data    (pair_data[0]),
    .bc_key     (bc_key[4]),
    .bc_first   (pair_first[0]),
    .bc_last    (pair_last[0]),
    .bc_qload   (bc_qload[4]),
    .bc_qhalf   (1'b0),
    .cfg_scale  (pair_scale[0]),
    .res_data   (res_data[4]),
    .res_valid  (res_valid[4]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[19:16]),
    .scan_out   (tile_scan_out[4])
  );

  attn_tile u_tile5 (
    .clk_core   (clk_core),
    .clk_en     (pair_clk_en[1]),
    .rst_core_n (core_rst_n),
    .bc_data    (pair_data[1]),
    .bc_key     (bc_key[5]),
    .bc_first   (pair_first[1]),
    .bc_last    (pair_last[1]),
    .bc_qload   (bc_qload[5]),
    .bc_qhalf   (1'b1),
    .cfg_scale  (pair_scale[1]),
    .res_data   (res_data[5]),
    .res_valid  (res_valid[5]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[23:20]),
    .scan_out   (tile_scan_out[5])
  );

  attn_tile u_tile6 (
    .clk_core   (clk_core),
    .clk_en     (pair_clk_en[2]),
    .rst_core_n (core_rst_n),
    .bc_data    (pair_data[2]),
    .bc_key     (bc_key[6]),
    .bc_first   (pair_first[2]),
    .bc_last    (pair_last[2]),
    .bc_qload   (bc_qload[6]),
    .bc_qhalf   (1'b0),
    .cfg_scale  (pair_scale[2]),
    .res_data   (res_data[6]),
    .res_valid  (res_valid[6]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[27:24]),
    .scan_out   (tile_scan_out[6])
  );

  attn_tile u_tile7 (
    .clk_core   (clk_core),
    .clk_en     (pair_clk_en[3]),
    .rst_core_n (core_rst_n),
    .bc_data    (pair_data[3]),
    .bc_key     (bc_key[7]),
    .bc_first   (pair_first[3]),
    .bc_last    (pair_last[3]),
    .bc_qload   (bc_qload[7]),
    .bc_qhalf   (1'b1),
    .cfg_scale  (pair_scale[3]),
    .res_data   (res_data[7]),
    .res_valid  (res_valid[7]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[31:28]),
    .scan_out   (tile_scan_out[7])
  );

  // ------------------------------------------------------------------
  // Collector
  // ------------------------------------------------------------------
  attn_collector u_collector (
    .clk                (clk_core),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .res_data           (res_data),
    .res_valid          (res_valid),
    .row_start          (row_start),
    .row_bank           (row_bank),
    .result_free        (result_free),
    .r_ce               (r_ce),
    .r_we               (r_we),
    .r_addr0            (r_addr0),
    .r_addr1            (r_addr1),
    .r_wdata            (r_wdata),
    .r_rdata0           (r_rdata0),
    .r_rdata1           (r_rdata1),
    .m_axis_tdata       (m_axis_tdata),
    .m_axis_tvalid      (m_axis_tvalid),
    .m_axis_tlast       (m_axis_tlast),
    .m_axis_tready      (m_axis_tready),
    .rows_count         (rows_count),
    .busy               (collect_busy),
    .last_pixel_written (last_pixel_written)
  );

  attn_sram u_r0 (
    .clk   (clk_core),
    .ce    (r_ce[0]),
    .we    (r_we[0]),
    .addr  (r_addr0),
    .wdata (r_wdata),
    .rdata (r_rdata0)
  );

  attn_sram u_r1 (
    .clk   (clk_core),
    .ce    (r_ce[1]),
    .we    (r_we[1]),
    .addr  (r_addr1),
    .wdata (r_wdata),
    .rdata (r_rdata1)
  );

  // ------------------------------------------------------------------
  // APB registers and crossings
  // ------------------------------------------------------------------
  attn_regs u_regs (
    .pclk          (pclk),
    .rst_n         (apb_rst_n),
    .apb_psel      (apb_psel),
    .apb_penable   (apb_penable),
    .apb_pwrite    (apb_pwrite),
    .apb_paddr     (apb_paddr),
    .apb_pwdata    (apb_pwdata),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .cfg_window    (cfg_window),
    .cfg_scale     (cfg_scale),
    .cfg_write     (cfg_write),
    .cfg_pending   (cfg_pending),
    .status_busy   (status_busy),
    .status_rows   (status_rows),
    .status_errors (status_errors)
  );

  attn_cdc u_cdc (
    .pclk          (pclk),
    .apb_rst_n     (apb_rst_n),
    .clk_core      (clk_core),
    .core_rst_n    (core_rst_n),
    .cfg_window    (cfg_window),
    .cfg_scale     (cfg_scale),
    .cfg_write     (cfg_write),
    .cfg_pending   (cfg_pending),
    .status_busy   (status_busy),
    .status_rows   (status_rows),
    .status_errors (status_errors),
    .shadow_valid  (shadow_valid),
    .shadow_window (shadow_window),
    .shadow_scale  (shadow_scale),
    .core_busy     (feed_busy | collect_busy),
    .core_rows     (rows_count),
    .core_errors   (error_count)
  );

  // ------------------------------------------------------------------
  // Scan
  // ------------------------------------------------------------------
  // chains are stitched after placement
  assign scan_out = 36'd0;

  // ------------------------------------------------------------------
  // Group latency check
  // ------------------------------------------------------------------
  // Groups finish in order, so the write of pixel 8g + 7 must come before
  // key 8g + 7 has been out of its SRAM for 45 cycles. Simulation only,
  // the monitor drives nothing.
  logic [44:0]       key_age;
  logic signed [3:0] latency_credit;

  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      key_age        <= 45'd0;
      latency_credit <= 4'sd0;
    end else begin
      key_age        <= {key_age[43:0], last_key_out};
      latency_credit <= latency_credit + $signed({3'd0, last_pixel_written}) - $signed({3'd0, key_age[44]});
    end
  end

  // The checks assume functional operation: they wait for a reset,
  // so that a random start is not judged, are off while scan_en is
  // high, and wait for the next reset after a shift, which leaves
  // the registers holding scan data.
  bit reset_seen = 1'b0;

  always_ff @(posedge clk_core) begin
    if (scan_en)
      reset_seen <= 1'b0;
    else if (!core_rst_n)
      reset_seen <= 1'b1;
  end

  a_group_latency: assert property (@(posedge clk_core) disable iff (!core_rst_n || !reset_seen || scan_en)
    !key_age[44] || latency_credit > 0);

endmodule
