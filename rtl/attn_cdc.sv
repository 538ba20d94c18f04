// ------------------------------------------------------------------
// attn_cdc.sv
// Configuration and status handshakes between pclk and clk_core
// ------------------------------------------------------------------

module attn_cdc (
  input  logic        pclk,
  input  logic        apb_rst_n,
  input  logic        clk_core,
  input  logic        core_rst_n,

  input  logic [7:0]  cfg_window,
  input  logic [15:0] cfg_scale,
  input  logic        cfg_write,
  output logic        cfg_pending,

  output logic        status_busy,
  output logic [15:0] status_rows,
  output logic [15:0] status_errors,

  output logic        shadow_valid,
  output logic [7:0]  shadow_window,
  output logic [15:0] shadow_scale,

  input  logic        core_busy,
  input  logic [15:0] core_rows,
  input  logic [15:0] core_errors
);

  // ------------------------------------------------------------------
  // Configuration, pclk side
  // ------------------------------------------------------------------
  // A transfer starts only with both req and ack low. The word stays in
  // cfg_hold from the rise of req until ack has been seen.
  logic        cfg_req;
  logic        cfg_ack;
  logic        cfg_req_sync;
  logic [23:0] cfg_hold;
  logic        cfg_wanted;
  logic        cfg_ack_sync;
  logic        shadow_valid_sync;
  logic        cfg_idle;
  logic        cfg_start;

  attn_sync u_cfg_ack_sync (
    .clk (pclk),
    .d   (cfg_ack),
    .q   (cfg_ack_sync)
  );

  attn_sync u_shadow_valid_sync (
    .clk (pclk),
    .d   (shadow_valid),
    .q   (shadow_valid_sync)
  );

  assign cfg_idle  = ~cfg_req & ~cfg_ack_sync;
  assign cfg_start = cfg_idle & cfg_wanted;

  // A write in the cycle that starts a transfer may miss its word, so it
  // always leaves another transfer wanted. The core asks for the values
  // again after its own reset.
  always_ff @(posedge pclk) begin
    if (!apb_rst_n) begin
      cfg_wanted <= 1'b1;
      cfg_req    <= 1'b0;
    end else begin
      cfg_wanted <= cfg_write | ((cfg_wanted | (cfg_idle & ~shadow_valid_sync)) & ~cfg_start);
      if (cfg_start) begin
        cfg_req <= 1'b1;
      end else if (cfg_ack_sync) begin
        cfg_req <= 1'b0;
      end
    end
  end

  always_ff @(posedge pclk) begin
    if (cfg_start) begin
      cfg_hold <= {cfg_window, cfg_scale};
    end
  end

  // A core reset can close a transfer that the core did not load, and
  // cfg_wanted is set only in the cycle after the handshake is idle again,
  // so the core's request is read here directly.
  assign cfg_pending = cfg_wanted | cfg_req | cfg_ack_sync | ~shadow_valid_sync;

  // ------------------------------------------------------------------
  // Configuration, core side
  // ------------------------------------------------------------------
  attn_sync u_cfg_req_sync (
    .clk (clk_core),
    .d   (cfg_req),
    .q   (cfg_req_sync)
  );

  // The acknowledge is held high in reset. pclk then drops a request
  // raised before the reset, and no word loads until the request has been
  // low, so an old request is never taken as new after the release.
  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      cfg_ack      <= 1'b1;
      shadow_valid <= 1'b0;
    end else begin
      if (cfg_req_sync & ~cfg_ack) begin
        cfg_ack      <= 1'b1;
        shadow_valid <= 1'b1;
      end else if (!cfg_req_sync) begin
        cfg_ack <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (cfg_req_sync & ~cfg_ack) begin
      shadow_window <= cfg_hold[23:16];
      shadow_scale  <= cfg_hold[15:0];
    end
  end

  // ------------------------------------------------------------------
  // Status, core side
  // ------------------------------------------------------------------
  // Sent again as soon as the previous transfer has closed
  logic        status_req;
  logic [32:0] status_hold;
  logic        status_ack;
  logic        status_ack_sync;

  attn_sync u_status_ack_sync (
    .clk (clk_core),
    .d   (status_ack),
    .q   (status_ack_sync)
  );

  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      status_req <= 1'b0;
    end else if (!status_req && !status_ack_sync) begin
      status_req <= 1'b1;
    end else if (status_ack_sync) begin
      status_req <= 1'b0;
    end
  end

  // No reset, and loaded only as a request is raised, so a core reset
  // cannot change the word while pclk may still take it.
  always_ff @(posedge clk_core) begin
    if (core_rst_n && !status_req && !status_ack_sync) begin
      status_hold <= {core_busy, core_rows, core_errors};
    end
  end

  // ------------------------------------------------------------------
  // Status, pclk side
  // ------------------------------------------------------------------
  logic status_req_sync;

  attn_sync u_status_req_sync (
    .clk (pclk),
    .d   (status_req),
    .q   (status_req_sync)
  );

  // Acknowledge held high in reset, as on the core side
  always_ff @(posedge pclk) begin
    if (!apb_rst_n) begin
      status_ack    <= 1'b1;
      status_busy   <= 1'b0;
      status_rows   <= 16'd0;
      status_errors <= 16'd0;
    end else if (status_req_sync & ~status_ack) begin
      status_ack    <= 1'b1;
      status_busy   <= status_hold[32];
      status_rows   <= status_hold[31:16];
      status_errors <= status_hold[15:0];
    end else if (!status_req_sync) begin
      status_ack <= 1'b0;
    end
  end

endmodule
