// ------------------------------------------------------------------
// fascia_attn_tb.sv
// Self-checking top-level testbench of fascia_attn
// ------------------------------------------------------------------

`timescale 1ns/1ps

module fascia_attn_tb;

  import fascia_attn_tb_pkg::*;

  // ------------------------------------------------------------------
  // Constants
  // ------------------------------------------------------------------

  localparam logic [7:0]  ADDR_ID      = 8'h00;
  localparam logic [7:0]  ADDR_WINDOW  = 8'h04;
  localparam logic [7:0]  ADDR_SCALE   = 8'h08;
  localparam logic [7:0]  ADDR_STATUS  = 8'h0C;
  localparam logic [7:0]  ADDR_ROWS    = 8'h10;
  localparam logic [7:0]  ADDR_ERRORS  = 8'h14;
  localparam logic [31:0] ID_VALUE     = 32'h4641_0100;
  localparam int          RESET_WINDOW = 255;
  localparam int          RESET_SCALE  = 'h100;

  localparam int     CORE_RESET_CYCLES  = 36;
  localparam int     APB_RESET_CYCLES   = 4;
  localparam int     HALF_RATE_CYCLES   = 8704;
  localparam int     ROW_OVERLAP_CYCLES = 64;
  localparam int     STALL_LIMIT        = 30_000;
  localparam int     MAX_ERRORS         = 20;
  localparam int     POLL_LIMIT         = 100;
  localparam longint STATUS_SETTLE_PS   = 400_000;
  localparam int     READY_EDGES        = 4;
  localparam int     HELD_EDGES         = 3;
  localparam longint PENDING_SETUP_PS   = 31_000;
  localparam int     SETTLED_RESETS     = 6;
  localparam int     STOP_MARGIN_CYCLES = 40;
  localparam int     STOP_PASSES        = 12;
  localparam int     GAP_REPORTS        = 5;
  localparam longint PRESETN_HOLD_PS    = 400_000;
  localparam longint STATUS_DELAY_PS    = 200_000;
  localparam longint STATUS_WATCH_PS    = 400_000;
  localparam longint SCAN_PERIOD_PS     = 10_000;
  localparam int     SCAN_CYCLES        = 200;

  // Inputs change a fixed delay after the edge of their own clock and outputs
  // are sampled at the edge. An input changed in the time step of the edge
  // lets Verilator evaluate part of the design's logic with the old value.
  localparam realtime STREAM_INPUT_DELAY = 0.1;
  localparam realtime APB_INPUT_DELAY    = 1.0;

  localparam int STYLE_UNIFORM = 0;
  localparam int STYLE_MIXED   = 1;
  localparam int STYLE_STEREO  = 2;
  localparam int STYLE_EXTREME = 3;

  localparam int GAPS_NONE   = 0;
  localparam int GAPS_LIGHT  = 1;
  localparam int GAPS_STARVE = 2;

  // ------------------------------------------------------------------
  // Ports
  // ------------------------------------------------------------------

  logic         clk_core;
  logic         rst_core_n;
  logic         pclk;
  logic         presetn;
  logic [127:0] s_axis_tdata;
  logic         s_axis_tvalid;
  logic         s_axis_tlast;
  logic         s_axis_tuser;
  logic         s_axis_tready;
  logic [127:0] m_axis_tdata;
  logic         m_axis_tvalid;
  logic         m_axis_tlast;
  logic         m_axis_tready;
  logic         apb_psel;
  logic         apb_penable;
  logic         apb_pwrite;
  logic [7:0]   apb_paddr;
  logic [31:0]  apb_pwdata;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         scan_en;
  logic [35:0]  scan_in;
  logic [35:0]  scan_out;

  fascia_attn dut (
    .clk_core      (clk_core),
    .rst_core_n    (rst_core_n),
    .pclk          (pclk),
    .presetn       (presetn),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tuser  (s_axis_tuser),
    .s_axis_tready (s_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tready (m_axis_tready),
    .apb_psel      (apb_psel),
    .apb_penable   (apb_penable),
    .apb_pwrite    (apb_pwrite),
    .apb_paddr     (apb_paddr),
    .apb_pwdata    (apb_pwdata),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // ------------------------------------------------------------------
  // Run settings
  // ------------------------------------------------------------------

  string  test_name = "";
  int     seed = 0;
  real    period_ns = 0.0;
  longint core_half_ps = 0;
  longint core_period_ps = 0;
  longint pclk_phase_ps = 0;
  longint pclk_rise_ps = -1;
  bit     pclk_paused = 0;
  longint run_limit_cycles = 0;
  int     error_count = 0;
  bit     stopping = 0;

  function automatic longint now_ps();
    return longint'($realtime * 1000.0);
  endfunction

  function automatic longint latest(longint first, longint second);
    return (first > second) ? first : second;
  endfunction

  // $finish ends the run only after the current time step, so nothing is
  // printed once the verdict is out.
  function automatic void stop_run(string verdict);
    if (stopping)
      return;
    stopping = 1;
    $display("%s", verdict);
    $finish;
  endfunction

  function automatic void report_error(string message);
    if (stopping)
      return;
    error_count++;
    $display("ERROR %0.3f ns: %s", $realtime, message);
    if (error_count >= MAX_ERRORS)
      stop_run($sformatf("BENCH FAIL: %0d errors in test %s", error_count, test_name));
  endfunction

  function automatic void note(string message);
    if (!stopping)
      $display("NOTE %s", message);
  endfunction

  // ------------------------------------------------------------------
  // Random numbers
  // ------------------------------------------------------------------

  longint unsigned random_state = 0;

  function automatic int unsigned random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state[63:32];
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random_word() % (high - low + 1));
  endfunction

  // ------------------------------------------------------------------
  // Clocks
  // ------------------------------------------------------------------

  // Core edges fall on even picoseconds and pclk edges on odd ones, so the
  // two clocks never share a time step.
  initial begin
    clk_core = 1'b0;
    wait (core_half_ps != 0);
    forever begin
      #(real'(core_half_ps) / 1000.0);
      clk_core = ~clk_core;
    end
  end

  initial begin
    pclk = 1'b0;
    wait (pclk_phase_ps != 0);
    #(real'(pclk_phase_ps) / 1000.0);
    forever begin
      pclk_rise_ps = now_ps();
      pclk = 1'b1;
      #5.0;
      pclk = 1'b0;
      #5.0;
      while (pclk_paused)
        #10.0;
    end
  end

  // ------------------------------------------------------------------
  // Rows and results
  // ------------------------------------------------------------------

  attn_row rows [$];

  function automatic attn_row new_row(string name);
    attn_row row;
    row = new;
    row.id = rows.size();
    row.name = name;
    rows.push_back(row);
    return row;
  endfunction

  // ------------------------------------------------------------------
  // Configuration history
  // ------------------------------------------------------------------

  // Each WINDOW or SCALE write and each presetn adds the register contents
  // as an event. A STATUS read with CFG_PENDING clear proves that the core
  // holds the newest event issued before that read, and a row can only use
  // an event issued before it starts.
  typedef struct {
    longint time_ps;
    int     window;
    int     scale;
  } config_event_t;

  typedef struct {
    longint time_ps;
    int     index;
  } config_confirm_t;

  typedef struct {
    longint setup_ps;
    longint done_ps;
  } busy_read_t;

  config_event_t   config_events   [$];
  config_confirm_t config_confirms [$];
  busy_read_t      busy_reads      [$];
  int              register_window = 0;
  int              register_scale = 0;

  function automatic int confirmed_index_at(longint time_ps);
    int index;
    index = 0;
    foreach (config_confirms[n])
      if (config_confirms[n].time_ps <= time_ps && config_confirms[n].index > index)
        index = config_confirms[n].index;
    return index;
  endfunction

  function automatic int event_index_before(longint time_ps);
    int index;
    index = 0;
    foreach (config_events[n])
      if (config_events[n].time_ps < time_ps)
        index = n;
    return index;
  endfunction

  // ------------------------------------------------------------------
  // Stream source
  // ------------------------------------------------------------------

  typedef struct {
    pixel_t data;
    bit     last;
    bit     user;
    int     gap;
    longint not_before;
    bit     hold;
    int     row_id;
    bit     framing_error;
  } beat_t;

  beat_t  source_queue [$];
  beat_t  staging      [$];
  beat_t  source_beat;
  bit     source_busy = 0;
  int     source_idle = 0;
  int     hold_releases = 0;
  longint beats_sent = 0;

  logic [127:0] next_tdata = '0;
  logic         next_tvalid = 1'b0;
  logic         next_tlast = 1'b0;
  logic         next_tuser = 1'b0;
  logic         next_tready = 1'b0;

  // ------------------------------------------------------------------
  // Core domain state
  // ------------------------------------------------------------------

  longint cycle = 0;
  longint last_progress_cycle = 0;
  event   core_tick;

  bit     core_checks_on = 0;
  bit     core_in_reset = 0;
  longint core_reset_fall_ps = 0;
  longint core_reset_hold_ps = 0;
  longint core_release_ps = 0;
  bit     core_reset_armed = 0;
  longint core_reset_cycle = 0;
  int     core_resets = 0;

  int        expected_rows [$];
  row_result candidates    [$];
  int        output_pixel = 0;
  int        row_mismatches = 0;
  pixel_t    received [PIXELS];
  bit        output_stalled = 0;
  pixel_t    stalled_data = '0;
  logic      stalled_last = 0;
  longint    beats_checked = 0;
  int        rows_checked = 0;
  int        rows_cut = 0;
  int        rows_since_reset = 0;
  int        errors_since_reset = 0;
  longint    last_drain_ps = 0;
  bit        chain_valid = 0;
  longint    chain_lower_ps = 0;
  int        chain_cycles = 0;
  longint    row_end_cycles [$];
  bit        log_rows = 0;

  // Bank ownership seen from the ports
  int        banks_held = 0;
  bit        head_offered = 0;
  int        release_edges = 0;
  bit        ready_excused = 0;

  typedef struct {
    int row;
    int pixel;
    int length;
  } stall_t;

  int     sink_ready_percent = 0;
  int     sink_stall_left = 0;
  stall_t stall_plan [$];
  int     sink_period = 0;
  int     sink_high = 0;
  bit     beat_due = 0;
  int     output_gaps = 0;
  bit     scan_en_next = 0;

  // ------------------------------------------------------------------
  // Scoreboard
  // ------------------------------------------------------------------

  function automatic void add_candidate(attn_row row, int index);
    row_result result;
    foreach (candidates[n])
      if (candidates[n].window == config_events[index].window && candidates[n].scale == config_events[index].scale)
        return;
    result = new;
    result.window = config_events[index].window;
    result.scale = config_events[index].scale;
    row.attend(result);

    if (row.has_model_result && result.window == row.model_window && result.scale == row.model_scale)
      for (int i = 0; i < PIXELS; i++)
        if (result.pixels[i] !== row.model_result[i]) begin
          report_error($sformatf("reference disagrees with the model in case %s at pixel %0d", row.name, i));
          break;
        end
    candidates.push_back(result);
  endfunction

  // The row starts after its last beat and after the previous row's keys,
  // and before its first result or a BUSY read taken once every earlier row
  // has drained.
  function automatic void prepare_candidates(attn_row row);
    longint lower;
    longint upper;
    longint settled;
    int     low_index;
    int     high_index;

    lower = row.ready_ps;
    if (chain_valid)
      lower = latest(lower, chain_lower_ps + longint'(chain_cycles - ROW_OVERLAP_CYCLES) * core_period_ps);
    upper = now_ps();
    settled = latest(last_drain_ps, core_release_ps) + STATUS_SETTLE_PS;
    foreach (busy_reads[n])
      if (busy_reads[n].setup_ps >= settled && busy_reads[n].done_ps < upper)
        upper = busy_reads[n].done_ps;
    if (lower > upper) begin
      note($sformatf("row %s started ahead of the previous row's schedule", row.name));
      lower = row.ready_ps;
    end
    row.start_lower_ps = lower;

    low_index = confirmed_index_at(lower);
    high_index = event_index_before(upper);
    if (low_index > high_index)
      low_index = high_index;
    candidates.delete();
    for (int n = low_index; n <= high_index; n++)
      add_candidate(row, n);
    if (row.needs_single_config && candidates.size() > 1)
      report_error($sformatf("row %s may use %0d configurations, the sequence does not pin it", row.name, candidates.size()));
    row_mismatches = 0;
  endfunction

  // Names the configuration, if any, that the received row matches. Pairs of
  // WINDOW and SCALE that were never written together are tried as well, for
  // the first few failing rows only because each trial is a whole row.
  int explained_rows = 0;

  function automatic void explain_mismatch(attn_row row);
    row_result trial;
    int        windows [$];
    int        scales  [$];
    bit        same;

    explained_rows++;
    if (explained_rows > 3)
      return;
    foreach (config_events[n]) begin
      if (!(config_events[n].window inside {windows}))
        windows.push_back(config_events[n].window);
      if (!(config_events[n].scale inside {scales}))
        scales.push_back(config_events[n].scale);
    end

    trial = new;
    foreach (windows[w]) begin
      foreach (scales[s]) begin
        trial.window = windows[w];
        trial.scale = scales[s];
        row.attend(trial);
        same = 1;
        for (int i = 0; i < PIXELS && same; i++)
          if (trial.pixels[i] !== received[i])
            same = 0;
        if (same) begin
          note($sformatf("row %s matches D %0d and scale 0x%04h", row.name, trial.window, trial.scale));
          return;
        end
      end
    end
    note($sformatf("row %s matches no pair of WINDOW and SCALE written in this run", row.name));
  endfunction

  function automatic void finish_row(attn_row row);
    int cycles;
    row.drained_ps = now_ps();
    row.used_window = (candidates.size() == 1) ? candidates[0].window : -1;
    row_end_cycles.push_back(cycle);
    rows_checked++;
    rows_since_reset++;
    last_drain_ps = row.drained_ps;

    cycles = row_min_cycles(candidates[0].window);
    foreach (candidates[n])
      if (row_min_cycles(candidates[n].window) < cycles)
        cycles = row_min_cycles(candidates[n].window);
    chain_valid = 1;
    chain_lower_ps = row.start_lower_ps;
    chain_cycles = cycles;

    if (row_mismatches != 0) begin
      report_error($sformatf("row %s: %0d of %0d pixels differ", row.name, row_mismatches, PIXELS));
      explain_mismatch(row);
    end
    if (log_rows && !stopping)
      $display("row %-14s D %3d scale 0x%04h checked", row.name, candidates[0].window, candidates[0].scale);

    expected_rows.pop_front();
    candidates.delete();
    output_pixel = 0;
    head_offered = 0;
  endfunction

  function automatic void accept_output_beat();
    attn_row row;
    last_progress_cycle = cycle;
    beats_checked++;
    if (expected_rows.size() == 0) begin
      report_error($sformatf("output beat with no row expected (tdata %h tlast %b)", m_axis_tdata, m_axis_tlast));
      return;
    end

    row = rows[expected_rows[0]];
    if (output_pixel == 0) begin
      row.first_output_ps = now_ps();
      prepare_candidates(row);
    end

    if (candidates.size() > 1)
      for (int n = candidates.size() - 1; n >= 0; n--)
        if (candidates[n].pixels[output_pixel] !== m_axis_tdata && candidates.size() > 1)
          candidates.delete(n);
    received[output_pixel] = m_axis_tdata;
    if (candidates[0].pixels[output_pixel] !== m_axis_tdata) begin
      if (row_mismatches < 3)
        report_error($sformatf("row %s pixel %0d: got %h, expected %h (D %0d, scale 0x%04h)", row.name,
                               output_pixel, m_axis_tdata, candidates[0].pixels[output_pixel],
                               candidates[0].window, candidates[0].scale));
      row_mismatches++;
    end
    if (m_axis_tlast !== (output_pixel == PIXELS - 1))
      report_error($sformatf("row %s pixel %0d: tlast %b", row.name, output_pixel, m_axis_tlast));

    output_pixel++;
    if (output_pixel == PIXELS)
      finish_row(row);
  endfunction

  // ------------------------------------------------------------------
  // Core domain checks
  // ------------------------------------------------------------------

  function automatic void check_input_handshake();
    if (!source_busy || s_axis_tvalid !== 1'b1 || s_axis_tready !== 1'b1)
      return;
    source_busy = 0;
    beats_sent++;
    last_progress_cycle = cycle;
    if (source_beat.framing_error) begin
      errors_since_reset++;
      ready_excused = 1;
    end
    if (source_beat.row_id >= 0) begin
      rows[source_beat.row_id].ready_ps = now_ps();
      expected_rows.push_back(source_beat.row_id);
      banks_held++;
    end
  endfunction

  // The synchronizer releases the core two edges after rst_core_n rises, and
  // the ready flop loads at the edge after that, so ready reads low at the
  // first three edges.
  function automatic void check_ready_held();
    if (release_edges <= HELD_EDGES && s_axis_tready !== 1'b0)
      report_error($sformatf("s_axis_tready high at edge %0d after rst_core_n rose, before the core reset has released",
                             release_edges));
  endfunction

  // Ready must be high while a bank is free, from the fourth edge after the
  // release on. A row keeps its bank only until its last key has been read,
  // which is before its first result beat is offered, so at most banks_held
  // banks are full. After a broken last beat, ready was decided before the
  // row was dropped, so the next edge is not checked.
  function automatic void check_ready();
    if (release_edges >= READY_EDGES && !ready_excused && banks_held <= 1 && s_axis_tready !== 1'b1)
      report_error($sformatf("s_axis_tready low with a bank free (%0d received rows not yet offered)", banks_held));
    ready_excused = 0;
  endfunction

  function automatic void check_output();
    // m_axis_tvalid leaves a flop, so a beat taken mid-packet must be followed
    // by the next one in the very next cycle, whatever m_axis_tready does then
    if (beat_due && m_axis_tvalid !== 1'b1) begin
      output_gaps++;
      if (output_gaps <= GAP_REPORTS)
        report_error($sformatf("m_axis_tvalid low in the cycle after pixel %0d of row %s was taken", output_pixel - 1,
                               rows[expected_rows[0]].name));
    end
    beat_due = 0;

    if (m_axis_tvalid === 1'b1 && output_pixel == 0 && !head_offered && expected_rows.size() != 0) begin
      head_offered = 1;
      banks_held--;
    end

    if (output_stalled) begin
      if (m_axis_tvalid !== 1'b1)
        report_error("m_axis_tvalid fell before its beat was accepted");
      else if (m_axis_tdata !== stalled_data || m_axis_tlast !== stalled_last)
        report_error("m_axis_tdata or m_axis_tlast changed while m_axis_tready was low");
    end
    output_stalled = 0;

    if (m_axis_tvalid === 1'b1 && m_axis_tready === 1'b1) begin
      accept_output_beat();
      beat_due = (output_pixel != 0);
    end else if (m_axis_tvalid === 1'b1) begin
      output_stalled = 1;
      stalled_data = m_axis_tdata;
      stalled_last = m_axis_tlast;
    end else if (m_axis_tvalid !== 1'b0)
      report_error("m_axis_tvalid is unknown");

    if (stall_plan.size() != 0 && stall_plan[0].row == rows_checked && stall_plan[0].pixel == output_pixel) begin
      sink_stall_left = stall_plan[0].length;
      stall_plan.pop_front();
    end
  endfunction

  // ------------------------------------------------------------------
  // Core domain drivers
  // ------------------------------------------------------------------

  function automatic void drive_source();
    beat_t head;
    if (source_busy)
      return;
    if (source_queue.size() == 0) begin
      next_tvalid = 1'b0;
      source_idle++;
      return;
    end

    head = source_queue[0];
    if (source_idle < head.gap || cycle < head.not_before || (head.hold && hold_releases == 0)) begin
      next_tvalid = 1'b0;
      source_idle++;
      return;
    end

    if (head.hold)
      hold_releases--;
    source_beat = head;
    source_queue.pop_front();
    source_busy = 1;
    source_idle = 0;
    next_tvalid = 1'b1;
    next_tdata = head.data;
    next_tlast = head.last;
    next_tuser = head.user;
  endfunction

  function automatic void drive_sink();
    if (sink_stall_left > 0) begin
      sink_stall_left--;
      next_tready = 1'b0;
    end else if (sink_period != 0)
      next_tready = (cycle % sink_period >= sink_period - sink_high);
    else
      next_tready = (random_range(0, 99) < sink_ready_percent);
  endfunction

  // ------------------------------------------------------------------
  // Core domain process
  // ------------------------------------------------------------------

  always @(posedge clk_core) begin
    bit releasing;
    bit asserting;
    releasing = 0;
    asserting = 0;
    cycle++;

    // Watchdog
    if (cycle > run_limit_cycles)
      stop_run($sformatf("BENCH FAIL: watchdog, test %s ran past %0d cycles", test_name, run_limit_cycles));
    if (core_checks_on && cycle - last_progress_cycle > STALL_LIMIT)
      stop_run($sformatf("BENCH FAIL: watchdog, no stream or APB transfer for %0d cycles (%0d rows pending, %0d beats queued)",
                         STALL_LIMIT, expected_rows.size(), source_queue.size()));

    // Reset pin
    if (rst_core_n === 1'b0) begin
      release_edges = 0;
      if (core_checks_on && s_axis_tready !== 1'b0)
        report_error("s_axis_tready high while rst_core_n is asserted");
      if (core_checks_on && m_axis_tvalid !== 1'b0)
        report_error("m_axis_tvalid high while rst_core_n is asserted");
      source_busy = 0;
      if (core_in_reset && now_ps() - core_reset_fall_ps >= core_reset_hold_ps)
        releasing = 1;
    end else if (core_checks_on) begin
      release_edges++;
      check_ready_held();
      check_ready();
      check_input_handshake();
      check_output();
      if (core_reset_armed && cycle >= core_reset_cycle) begin
        core_reset_armed = 0;
        asserting = 1;
      end
    end

    // Drivers, with the first beat offered in the cycle the reset ends
    if (releasing || (rst_core_n === 1'b1 && !asserting))
      drive_source();
    else
      next_tvalid = 1'b0;
    drive_sink();
    -> core_tick;

    // Inputs after the edge
    #(STREAM_INPUT_DELAY);
    if (asserting)
      rst_core_n = 1'b0;
    if (releasing)
      rst_core_n = 1'b1;
    s_axis_tvalid = (rst_core_n === 1'b1) ? next_tvalid : 1'b0;
    s_axis_tdata = next_tdata;
    s_axis_tlast = next_tlast;
    s_axis_tuser = next_tuser;
    m_axis_tready = next_tready;
    scan_en = scan_en_next;
    if (scan_en_next)
      scan_in = {4'(random_word()), random_word()};

    if (releasing) begin
      core_in_reset = 0;
      core_release_ps = now_ps();
    end
  end

  always @(negedge rst_core_n) begin
    core_reset_fall_ps = now_ps();
    core_in_reset = 1;
    core_checks_on = 1;
    core_resets++;

    // Everything in flight is lost
    source_queue.delete();
    source_busy = 0;
    source_idle = PIXELS;
    hold_releases = 0;
    next_tvalid = 1'b0;
    s_axis_tvalid <= 1'b0;
    rows_cut += expected_rows.size();
    expected_rows.delete();
    candidates.delete();
    output_pixel = 0;
    output_stalled = 0;
    beat_due = 0;
    banks_held = 0;
    head_offered = 0;
    ready_excused = 0;
    rows_since_reset = 0;
    errors_since_reset = 0;
    chain_valid = 0;

    #0.001;
    if (s_axis_tready !== 1'b0)
      report_error("s_axis_tready did not fall with rst_core_n");
    if (m_axis_tvalid !== 1'b0)
      report_error("m_axis_tvalid did not fall with rst_core_n");
  end

  // ------------------------------------------------------------------
  // APB domain checks
  // ------------------------------------------------------------------

  int presetn_high_edges = 0;
  bit apb_checks_on = 0;

  always @(posedge pclk) begin
    if (presetn === 1'b0) begin
      presetn_high_edges = 0;
      if (apb_checks_on && apb_pready !== 1'b0)
        report_error("apb_pready high while presetn is asserted");
    end else
      presetn_high_edges++;
  end

  always @(negedge presetn) begin
    apb_checks_on = 1;
    register_window = RESET_WINDOW;
    register_scale = RESET_SCALE;
    config_events.push_back('{now_ps(), RESET_WINDOW, RESET_SCALE});
    #0.001;
    if (apb_pready !== 1'b0)
      report_error("apb_pready did not fall with presetn");
  end

  // ------------------------------------------------------------------
  // APB domain drivers
  // ------------------------------------------------------------------

  logic        apb_psel_next = 1'b0;
  logic        apb_penable_next = 1'b0;
  logic        apb_pwrite_next = 1'b0;
  logic [7:0]  apb_paddr_next = '0;
  logic [31:0] apb_pwdata_next = '0;
  logic        presetn_next = 1'b1;
  bit          core_reset_next = 0;

  // The sequences set these values and only this process drives the pins.
  // A pin written from a class method does not wake the design's
  // combinational logic in Verilator 5.046, so no method writes a pin.
  always @(posedge pclk) begin
    #(APB_INPUT_DELAY);
    apb_psel = apb_psel_next;
    apb_penable = apb_penable_next;
    apb_pwrite = apb_pwrite_next;
    apb_paddr = apb_paddr_next;
    apb_pwdata = apb_pwdata_next;
    presetn = presetn_next;
    if (core_reset_next) begin
      rst_core_n = 1'b0;
      core_reset_next = 0;
    end
  end

  // presetn between pclk edges
  longint presetn_fall_ps = -1;
  longint presetn_release_ps = 0;

  initial forever begin
    @(core_tick);
    if (presetn_fall_ps >= 0) begin
      if (presetn_fall_ps > now_ps())
        #(real'(presetn_fall_ps - now_ps()) / 1000.0);
      presetn_next = 1'b0;
      presetn = 1'b0;
      presetn_fall_ps = -1;
    end
  end

  always @(posedge presetn)
    presetn_release_ps = now_ps();

  // ------------------------------------------------------------------
  // Test sequences
  // ------------------------------------------------------------------

  // Methods of a class are compiled once, where tasks of the module would be
  // copied into every caller.
  class bench_sequences;

    function int random_scale();
      int bits;
      bits = random_range(1, 16);
      return random_range(1 << (bits - 1), (1 << bits) - 1);
    endfunction

    function int beat_gap(int style);
      int draw;
      draw = random_range(0, 99);
      case (style)
        GAPS_LIGHT:  return (draw < 10) ? random_range(1, 4) : 0;
        GAPS_STARVE: return (draw < 70) ? 0 : (draw < 90) ? random_range(1, 5) : random_range(6, 40);
        default:     return 0;
      endcase
    endfunction

    function void stage_row(attn_row row, int gap_style);
      beat_t beat;
      staging.delete();
      for (int packet = 0; packet < 3; packet++) begin
        for (int pixel = 0; pixel < PIXELS; pixel++) begin
          beat.data = (packet == 0) ? row.queries[pixel] : (packet == 1) ? row.keys[pixel] : row.values[pixel];
          beat.last = (pixel == PIXELS - 1);
          beat.user = (packet == 0 && pixel == 0);
          beat.gap = beat_gap(gap_style);
          beat.not_before = 0;
          beat.hold = 0;
          beat.row_id = (packet == 2 && pixel == PIXELS - 1) ? row.id : -1;
          beat.framing_error = 0;
          staging.push_back(beat);
        end
      end
    endfunction

    function void push_staging();
      foreach (staging[n])
        source_queue.push_back(staging[n]);
      staging.delete();
    endfunction

    function void queue_row(attn_row row, int gap_style, bit hold_last, longint not_before);
      stage_row(row, gap_style);
      staging[3 * PIXELS - 1].hold = hold_last;
      staging[0].gap = 0;
      staging[0].not_before = not_before;
      push_staging();
    endfunction

    // ------------------------------------------------------------------
    // Row data
    // ------------------------------------------------------------------

    function logic [7:0] clamp_int8(int value, int limit);
      if (value > limit)
        value = limit;
      if (value < -limit - 1)
        value = -limit - 1;
      return value[7:0];
    endfunction

    function pixel_t random_pixel(int amplitude);
      pixel_t pixel;
      for (int c = 0; c < CHANNELS; c++)
        pixel[8*c +: 8] = clamp_int8(random_range(-amplitude, amplitude - 1), 127);
      return pixel;
    endfunction

    function pixel_t nudge_pixel(pixel_t pixel, int step, int limit);
      pixel_t result;
      logic signed [7:0] value;
      for (int c = 0; c < CHANNELS; c++) begin
        value = pixel[8*c +: 8];
        result[8*c +: 8] = clamp_int8(int'(value) + random_range(-step, step), limit);
      end
      return result;
    endfunction

    function pixel_t flat_pixel(int value);
      pixel_t pixel;
      for (int c = 0; c < CHANNELS; c++)
        pixel[8*c +: 8] = clamp_int8(value, 127);
      return pixel;
    endfunction

    function attn_row random_row(int style);
      attn_row row;
      pixel_t  walk [PIXELS + 32];
      pixel_t  value_walk;
      int      disparity;
      int      amplitude;
      int      level;

      row = new_row($sformatf("row%0d", rows.size()));
      case (style)
        STYLE_UNIFORM: begin
          for (int i = 0; i < PIXELS; i++) begin
            row.queries[i] = random_pixel(128);
            row.keys[i] = random_pixel(128);
            row.values[i] = random_pixel(128);
          end
        end

        STYLE_MIXED: begin
          for (int i = 0; i < PIXELS; i++) begin
            amplitude = 4 << (2 * random_range(0, 2));
            row.queries[i] = random_pixel(amplitude);
            row.keys[i] = random_pixel(amplitude);
            row.values[i] = random_pixel(128);
          end
        end

        STYLE_STEREO: begin
          // Keys repeat the queries shifted by one disparity, as in a rectified pair
          disparity = random_range(0, 24);
          walk[0] = random_pixel(60);
          for (int i = 1; i < PIXELS + 32; i++)
            walk[i] = (random_range(0, 23) == 0) ? random_pixel(60) : nudge_pixel(walk[i - 1], 6, 60);
          value_walk = random_pixel(128);
          for (int i = 0; i < PIXELS; i++) begin
            row.queries[i] = walk[i];
            row.keys[i] = nudge_pixel(walk[i + disparity], 4, 127);
            value_walk = nudge_pixel(value_walk, 9, 127);
            row.values[i] = value_walk;
          end
        end

        default: begin
          // Rising keys against extreme values exercise large rises and saturation
          level = -100;
          for (int i = 0; i < PIXELS; i++) begin
            if (i % 4 == 0)
              level += random_range(0, 3);
            row.queries[i] = flat_pixel(random_range(1, 2));
            row.keys[i] = flat_pixel(level - ((i % 4 == 0) ? 0 : random_range(0, 2)));
            for (int c = 0; c < CHANNELS; c++)
              row.values[i][8*c +: 8] = random_range(0, 1) != 0 ? 8'h7F : 8'h80;
          end
        end
      endcase
      return row;
    endfunction

    function int style_scale(int style);
      case (style)
        STYLE_UNIFORM: return random_range(1, 64);
        STYLE_STEREO:  return random_range(8, 64);
        STYLE_EXTREME: return random_range(0, 1) != 0 ? 'hFFFF : random_scale();
        default:       return random_scale();
      endcase
    endfunction

    // ------------------------------------------------------------------
    // Directed cases of the reference model
    // ------------------------------------------------------------------

    pixel_t      case_data   [3 * PIXELS];
    pixel_t      case_result [PIXELS];
    logic [31:0] case_config [2];

    function attn_row load_case(string name);
      attn_row row;
      int      handle;
      string   base;

      base = {"tests/cases/", name};
      handle = $fopen({base, ".in.hex"}, "r");
      if (handle == 0) begin
        report_error($sformatf("directed case %s.in.hex is missing", base));
        return null;
      end
      $fclose(handle);

      $readmemh({base, ".in.hex"}, case_data);
      $readmemh({base, ".out.hex"}, case_result);
      $readmemh({base, ".cfg.hex"}, case_config);
      row = new_row(name);
      for (int i = 0; i < PIXELS; i++) begin
        row.queries[i] = case_data[i];
        row.keys[i] = case_data[PIXELS + i];
        row.values[i] = case_data[2 * PIXELS + i];
        row.model_result[i] = case_result[i];
      end
      row.has_model_result = 1;
      row.model_window = int'(case_config[0][7:0]);
      row.model_scale = int'(case_config[1][15:0]);
      return row;
    endfunction

    // ------------------------------------------------------------------
    // APB master
    // ------------------------------------------------------------------

    // Address, data and direction are random between transfers, so a slave
    // that samples them outside the access phase is caught.
    function void apb_idle();
      apb_psel_next = 1'b0;
      apb_penable_next = 1'b0;
      apb_pwrite_next = random_word() % 2;
      apb_paddr_next = random_word();
      apb_pwdata_next = random_word();
    endfunction

    function void record_apb(bit write, logic [7:0] address, logic [31:0] write_data,
                             logic [31:0] read_data, bit slave_error, longint setup_ps, int last_event);
      if (slave_error)
        return;
      if (write && address == ADDR_WINDOW) begin
        register_window = int'(write_data[7:0]);
        config_events.push_back('{now_ps(), register_window, register_scale});
      end
      if (write && address == ADDR_SCALE) begin
        register_scale = int'(write_data[15:0]);
        config_events.push_back('{now_ps(), register_window, register_scale});
      end
      if (!write && address == ADDR_STATUS) begin
        if (read_data[31:2] !== 30'd0)
          report_error($sformatf("STATUS reserved bits read %h", read_data));
        if (read_data[0] === 1'b0)
          config_confirms.push_back('{now_ps(), last_event});
        if (read_data[1] === 1'b1)
          busy_reads.push_back('{setup_ps, now_ps()});
      end
    endfunction

    // The setup phase starts after the current pclk edge, or after the next
    // one when the caller is between edges (at the end of a core reset).
    task apb_transfer(input bit write, input logic [7:0] address, input logic [31:0] write_data,
                      output logic [31:0] read_data, output bit slave_error, output bit completed);
      longint setup_ps;
      int     last_event;
      int     waits;
      bit     wait_free;

      if (now_ps() != pclk_rise_ps)
        @(posedge pclk);
      setup_ps = now_ps();
      last_event = config_events.size() - 1;
      wait_free = presetn_high_edges >= APB_RESET_CYCLES;
      read_data = '0;
      slave_error = 0;
      completed = 0;
      waits = 0;

      apb_psel_next = 1'b1;
      apb_penable_next = 1'b0;
      apb_pwrite_next = write;
      apb_paddr_next = address;
      apb_pwdata_next = write_data;
      @(posedge pclk);
      if (presetn !== 1'b1) begin
        apb_idle();
        return;
      end

      apb_penable_next = 1'b1;
      forever begin
        @(posedge pclk);
        if (presetn !== 1'b1) begin
          apb_idle();
          return;
        end
        if (apb_pready === 1'b1)
          break;
        waits++;
        if (waits > POLL_LIMIT) begin
          report_error("apb_pready stayed low");
          apb_idle();
          return;
        end
      end

      read_data = apb_prdata;
      slave_error = apb_pslverr;
      completed = 1;
      apb_idle();
      last_progress_cycle = cycle;
      if (wait_free && waits != 0)
        report_error($sformatf("APB access to 0x%02h took %0d wait states", address, waits));
      record_apb(write, address, write_data, read_data, slave_error, setup_ps, last_event);
    endtask

    task apb_write_now(input logic [7:0] address, input logic [31:0] data, input bit expect_error);
      logic [31:0] unused;
      bit          slave_error;
      bit          completed;
      apb_transfer(1'b1, address, data, unused, slave_error, completed);
      if (!completed)
        report_error($sformatf("APB write to 0x%02h did not complete", address));
      else if (slave_error !== expect_error)
        report_error($sformatf("APB write to 0x%02h: pslverr %b, expected %b", address, slave_error, expect_error));
    endtask

    task apb_read_now(input logic [7:0] address, output logic [31:0] data, input bit expect_error);
      bit slave_error;
      bit completed;
      apb_transfer(1'b0, address, '0, data, slave_error, completed);
      if (!completed)
        report_error($sformatf("APB read of 0x%02h did not complete", address));
      else if (slave_error !== expect_error)
        report_error($sformatf("APB read of 0x%02h: pslverr %b, expected %b", address, slave_error, expect_error));
      else if (expect_error && data !== 32'd0)
        report_error($sformatf("APB read of unmapped 0x%02h returned %h", address, data));
    endtask

    task apb_write(input logic [7:0] address, input logic [31:0] data, input bit expect_error = 0);
      @(posedge pclk);
      apb_write_now(address, data, expect_error);
    endtask

    task apb_read(input logic [7:0] address, output logic [31:0] data, input bit expect_error = 0);
      @(posedge pclk);
      apb_read_now(address, data, expect_error);
    endtask

    task expect_register(input logic [7:0] address, input logic [31:0] value, input string name);
      logic [31:0] data;
      for (int n = 0; n < POLL_LIMIT; n++) begin
        apb_read(address, data);
        if (data === value)
          return;
      end
      report_error($sformatf("%s reads %h, expected %h", name, data, value));
    endtask

    task check_register(input logic [7:0] address, input logic [31:0] value, input string name);
      logic [31:0] data;
      apb_read(address, data);
      if (data !== value)
        report_error($sformatf("%s reads %h, expected %h", name, data, value));
    endtask

    // ------------------------------------------------------------------
    // Sequences
    // ------------------------------------------------------------------

    task wait_cycles(input int count);
      repeat (count)
        @(core_tick);
    endtask

    task wait_until_ps(input longint time_ps);
      while (now_ps() < time_ps)
        @(core_tick);
    endtask

    task wait_ready(input attn_row row);
      while (row.ready_ps == 0)
        @(core_tick);
    endtask

    task wait_first_output(input attn_row row);
      while (row.first_output_ps == 0)
        @(core_tick);
    endtask

    task wait_drained(input attn_row row);
      while (row.drained_ps == 0)
        @(core_tick);
    endtask

    task wait_all_drained();
      while (source_queue.size() != 0 || source_busy || expected_rows.size() != 0)
        @(core_tick);
    endtask

    task wait_config_delivered();
      logic [31:0] status;
      for (int n = 0; n < POLL_LIMIT; n++) begin
        apb_read(ADDR_STATUS, status);
        if (status[0] === 1'b0)
          return;
      end
      report_error("STATUS.CFG_PENDING did not clear");
    endtask

    task wait_busy();
      logic [31:0] status;
      for (int n = 0; n < POLL_LIMIT; n++) begin
        apb_read(ADDR_STATUS, status);
        if (status[1] === 1'b1)
          return;
      end
      report_error("STATUS.BUSY did not read 1 while a row was running");
    endtask

    task configure(input int window, input int scale);
      apb_write(ADDR_WINDOW, window);
      apb_write(ADDR_SCALE, scale);
      wait_config_delivered();
    endtask

    task core_reset_after(input int cycles);
      core_reset_cycle = cycle + 1 + cycles;
      core_reset_armed = 1;
      while (!core_in_reset)
        @(core_tick);
    endtask

    task check_reset_values(input int rows_expected);
      check_register(ADDR_ID, ID_VALUE, "ID");
      check_register(ADDR_WINDOW, RESET_WINDOW, "WINDOW");
      check_register(ADDR_SCALE, RESET_SCALE, "SCALE");
      check_register(ADDR_ROWS, rows_expected, "ROWS");
      check_register(ADDR_ERRORS, 32'd0, "ERRORS");
    endtask

    task expect_errors(input int count);
      logic [31:0] data;
      for (int n = 0; n < POLL_LIMIT; n++) begin
        apb_read(ADDR_ERRORS, data);
        if (data > count)
          report_error($sformatf("ERRORS reads %0d, only %0d framing errors were sent", data, count));
        if (data === count)
          return;
      end
      report_error($sformatf("ERRORS reads %0d, expected %0d", data, count));
    endtask

    task power_on();
      logic [31:0] status;
      bit          slave_error;
      bit          completed;

      repeat (12)
        @(posedge pclk);

      // STATUS in the first cycle after presetn: the reset values are still in flight
      presetn_next = 1'b1;
      apb_transfer(1'b0, ADDR_STATUS, '0, status, slave_error, completed);
      if (!completed || slave_error || status !== 32'h0000_0001)
        report_error($sformatf("first STATUS read after presetn: completed %b pslverr %b data %h, expected 00000001",
                               completed, slave_error, status));
      while (core_in_reset)
        @(core_tick);
      core_reset_hold_ps = CORE_RESET_CYCLES * core_period_ps;
      check_reset_values(0);
    endtask

    // A status request raised before pclk stops keeps its word until the
    // pclk side has taken it. A word raised after the resume needs the
    // acknowledge to return to idle, at the first edge at the earliest, and
    // then passes the two-flop synchronizer, so it cannot load the copies
    // before the fourth edge. A read set up at the third edge samples them at
    // the fourth.
    task check_status_across_stop(input int offset);
      logic [31:0] data;
      bit          slave_error;
      bit          completed;
      beat_t       beat;
      int          earlier;

      earlier = errors_since_reset;
      expect_register(ADDR_ERRORS, earlier, "ERRORS before pclk stops");
      repeat (offset)
        @(posedge pclk);
      pclk_paused = 1;
      wait_cycles(STOP_MARGIN_CYCLES);

      // Three framing errors while pclk is stopped
      for (int n = 0; n < 3; n++) begin
        beat = '{random_pixel(128), 1'b0, 1'b1, 0, 0, 1'b0, -1, 1'b1};
        source_queue.push_back(beat);
      end
      wait_all_drained();
      wait_cycles(STOP_MARGIN_CYCLES);

      pclk_paused = 0;
      repeat (3)
        @(posedge pclk);
      apb_transfer(1'b0, ADDR_ERRORS, '0, data, slave_error, completed);
      if (!completed || slave_error)
        report_error("ERRORS read after pclk resumed failed");
      else if (data !== earlier)
        report_error($sformatf("ERRORS reads %0d just after a pclk stop, but the word raised before the stop holds %0d",
                               data, earlier));
      expect_register(ADDR_ERRORS, errors_since_reset, "ERRORS after pclk resumed");
    endtask

    task close_phase();
      wait_all_drained();
      wait_cycles(400);
      expect_register(ADDR_ROWS, rows_since_reset & 'hFFFF, "ROWS");
      expect_register(ADDR_ERRORS, (errors_since_reset > 'hFFFF) ? 'hFFFF : errors_since_reset, "ERRORS");
    endtask

    // A phase after the first has its own watchdog budget from its start
    function void open_phase(string name, int budget_cycles);
      run_limit_cycles = cycle + budget_cycles;
      note($sformatf("phase %s from %0.3f ns, cycle %0d", name, $realtime, cycle));
    endfunction

    task finish_run();
      close_phase();
      if (output_gaps > GAP_REPORTS)
        report_error($sformatf("%0d mid-packet gaps on m_axis in all, the first %0d listed above", output_gaps, GAP_REPORTS));
      if (!stopping)
        $display("test %s: %0d rows and %0d result beats checked, %0d input beats, %0d rows cut by %0d resets, %0d cycles",
                 test_name, rows_checked, beats_checked, beats_sent, rows_cut, core_resets - 1, cycle);
      if (error_count == 0)
        stop_run("BENCH PASS");
      else
        stop_run($sformatf("BENCH FAIL: %0d errors in test %s", error_count, test_name));
    endtask

    // ------------------------------------------------------------------
    // Test: workload
    // ------------------------------------------------------------------

    task run_workload();
      attn_row row;
      int      count;
      longint  span;

      count = 8;
      run_limit_cycles = 90_000;
      sink_ready_percent = 100;
      configure(255, style_scale(STYLE_STEREO));
      for (int n = 0; n < count; n++) begin
        row = random_row(STYLE_STEREO);
        row.needs_single_config = 1;
        queue_row(row, GAPS_NONE, 0, 0);
      end
      wait_all_drained();

      // Steady state from the third row on
      if (row_end_cycles.size() < count)
        report_error("workload rows missing, no row_cycles figure");
      else begin
        span = row_end_cycles[count - 1] - row_end_cycles[2];
        $display("FIGURE row_cycles %0d", longint'(real'(span) / real'(count - 3)));
      end
      finish_run();
    endtask

    // ------------------------------------------------------------------
    // Test: halfrate
    // ------------------------------------------------------------------

    task run_halfrate();
      attn_row row;
      longint  start;

      run_limit_cycles = 70_000;
      sink_ready_percent = 100;
      configure(255, style_scale(STYLE_STEREO));
      start = cycle + 16;
      for (int n = 0; n < 4; n++) begin
        row = random_row(STYLE_STEREO);
        row.needs_single_config = 1;
        queue_row(row, GAPS_NONE, 0, start + n * HALF_RATE_CYCLES);
      end
      finish_run();
    endtask

    // ------------------------------------------------------------------
    // Test: idle
    // ------------------------------------------------------------------

    task run_idle();
      run_limit_cycles = 12_000;
      sink_ready_percent = 100;
      configure(255, 'h40);
      for (int n = 0; n < 40; n++) begin
        wait_cycles(100);
        if (s_axis_tready !== 1'b1)
          report_error("s_axis_tready low with both banks free");
      end
      check_register(ADDR_STATUS, 32'd0, "STATUS");
      finish_run();
    endtask

    // ------------------------------------------------------------------
    // Test: windows
    // ------------------------------------------------------------------

    task run_windows();
      string   names [$];
      int      windows [$];
      attn_row cases [$];
      int      case_windows [$];
      int      case_scales [$];
      attn_row row;
      int      style;

      run_limit_cycles = 160_000;
      sink_ready_percent = 100;
      log_rows = 1;

      names = '{"window_0", "window_1", "window_7", "window_8", "window_63", "window_255", "stereo_full",
                "all_negative", "all_positive", "scale_zero", "large_rises", "output_ties", "quotient_range",
                "shift_limit"};
      windows = '{0, 1, 7, 8, 63, 255};

      foreach (windows[n]) begin
        style = n % 4;
        row = random_row(style);
        cases.push_back(row);
        case_windows.push_back(windows[n]);
        case_scales.push_back(random_range(0, 1) != 0 ? random_scale() : style_scale(style));
      end
      foreach (names[n]) begin
        row = load_case(names[n]);
        if (row != null) begin
          cases.push_back(row);
          case_windows.push_back(row.model_window);
          case_scales.push_back(row.model_scale);
        end
      end

      // The next configuration is written once the previous row has produced
      // results, so every row has exactly one configuration.
      foreach (cases[n]) begin
        cases[n].needs_single_config = 1;
        queue_row(cases[n], GAPS_LIGHT, 1, 0);
        if (n > 0)
          wait_first_output(cases[n - 1]);
        configure(case_windows[n], case_scales[n]);
        hold_releases++;
      end
      finish_run();
    endtask

    // ------------------------------------------------------------------
    // Test: backpressure
    // ------------------------------------------------------------------

    task run_backpressure();
      attn_row row;

      run_limit_cycles = 60_000;
      sink_ready_percent = 40;
      configure(random_range(4, 12), random_scale());

      // Stalls by row and next pixel, two of them across a row boundary
      stall_plan.push_back('{1, 200, 300});
      stall_plan.push_back('{1, 255, 2500});
      stall_plan.push_back('{2, 0, 1800});
      stall_plan.push_back('{3, 128, 900});
      stall_plan.push_back('{4, 255, 600});
      stall_plan.push_back('{5, 0, 1200});
      for (int n = 0; n < 7; n++) begin
        row = random_row(n % 4);
        row.needs_single_config = 1;
        queue_row(row, GAPS_NONE, 0, 0);
      end

      while (rows_checked < 2)
        @(core_tick);
      sink_ready_percent = 100;
      while (rows_checked < 4)
        @(core_tick);
      sink_ready_percent = 60;
      close_phase();
      slow_receiver();
      finish_run();
    endtask

    // ------------------------------------------------------------------
    // Test: starvation
    // ------------------------------------------------------------------

    task run_starvation();
      attn_row row;

      run_limit_cycles = 60_000;
      sink_ready_percent = 90;
      configure(8, random_scale());
      for (int n = 0; n < 5; n++) begin
        row = random_row(n % 4);
        row.needs_single_config = 1;
        stage_row(row, GAPS_STARVE);
        case (n)
          0: staging[100].gap = 700;
          1: begin
            staging[PIXELS].gap = 500;
            staging[2 * PIXELS + 128].gap = 400;
          end
          2: begin
            staging[0].gap = 900;
            staging[3 * PIXELS - 1].gap = 600;
          end
          3: staging[2 * PIXELS - 1].gap = 300;
          default: staging[0].gap = 1200;
        endcase
        push_staging();
      end
      finish_run();
    endtask

    // ------------------------------------------------------------------
    // Test: protocol
    // ------------------------------------------------------------------

    function void stage_broken_row(int beats);
      attn_row row;
      row = new_row($sformatf("broken%0d", rows.size()));
      for (int i = 0; i < PIXELS; i++) begin
        row.queries[i] = random_pixel(128);
        row.keys[i] = random_pixel(128);
        row.values[i] = random_pixel(128);
      end
      stage_row(row, GAPS_LIGHT);
      staging[3 * PIXELS - 1].row_id = -1;
      while (staging.size() > beats)
        void'(staging.pop_back());
    endfunction

    function void queue_good_row(bit starts_with_error);
      attn_row row;
      row = random_row(STYLE_UNIFORM);
      row.needs_single_config = 1;
      stage_row(row, GAPS_LIGHT);
      staging[0].framing_error = starts_with_error;
      push_staging();
    endfunction

    task run_protocol();
      beat_t beat;
      int    sent_errors;

      run_limit_cycles = 150_000;
      sink_ready_percent = 80;
      log_rows = 1;
      configure(3, random_scale());

      // Beats before the first tuser are discarded while hunting
      for (int n = 0; n < 40; n++) begin
        beat = '{random_pixel(128), n % 16 == 15, 1'b0, 0, 0, 1'b0, -1, 1'b0};
        source_queue.push_back(beat);
      end
      queue_good_row(0);
      wait_all_drained();
      expect_errors(0);

      // tlast early in K
      stage_broken_row(3 * PIXELS);
      staging[PIXELS + 100].last = 1;
      staging[PIXELS + 100].framing_error = 1;
      push_staging();
      queue_good_row(0);

      // no tlast on Q pixel 255
      stage_broken_row(3 * PIXELS);
      staging[PIXELS - 1].last = 0;
      staging[PIXELS - 1].framing_error = 1;
      push_staging();
      queue_good_row(0);
      wait_all_drained();
      expect_errors(2);

      // tuser on K pixel 50 starts the next row
      stage_broken_row(PIXELS + 50);
      push_staging();
      queue_good_row(1);

      // first beat without tuser while synced
      stage_broken_row(3 * PIXELS);
      staging[0].user = 0;
      staging[0].framing_error = 1;
      push_staging();
      queue_good_row(0);

      // tlast early in Q, next row at once
      stage_broken_row(11);
      staging[10].last = 1;
      staging[10].framing_error = 1;
      push_staging();
      queue_good_row(0);

      // no tlast on V pixel 255, next row at once
      stage_broken_row(3 * PIXELS);
      staging[3 * PIXELS - 1].last = 0;
      staging[3 * PIXELS - 1].framing_error = 1;
      push_staging();
      queue_good_row(0);

      // tuser on Q pixel 200 and on V pixel 0
      stage_broken_row(200);
      push_staging();
      queue_good_row(1);
      stage_broken_row(2 * PIXELS);
      push_staging();
      queue_good_row(1);
      wait_all_drained();
      sent_errors = 8;
      expect_errors(sent_errors);

      // Every beat with tuser: each one after the first is an error, enough to saturate ERRORS
      for (int n = 0; n < 'hFFFF + 8; n++) begin
        beat = '{random_pixel(128), 1'b0, 1'b1, 0, 0, 1'b0, -1, n != 0};
        source_queue.push_back(beat);
      end
      queue_good_row(1);
      wait_all_drained();
      expect_errors('hFFFF);
      finish_run();
    endtask

    // ------------------------------------------------------------------
    // Test: apb
    // ------------------------------------------------------------------

    task run_apb();
      logic [31:0] data;
      logic [7:0]  unmapped [$];
      attn_row     first_row;
      attn_row     second_row;
      attn_row     third_row;
      attn_row     fourth_row;
      int          first_scale;
      int          second_scale;
      int          third_scale;
      beat_t       beat;

      run_limit_cycles = 60_000;
      sink_ready_percent = 100;
      log_rows = 1;

      // Idle after the reset-value transfer
      wait_config_delivered();
      check_register(ADDR_STATUS, 32'd0, "STATUS");

      // Reserved bits, and CFG_PENDING right after a write
      apb_write(ADDR_WINDOW, 32'hFFFF_FF3C);
      apb_read_now(ADDR_STATUS, data, 0);
      if (data[0] !== 1'b1)
        report_error("STATUS.CFG_PENDING clear right after a WINDOW write");
      check_register(ADDR_WINDOW, 32'h0000_003C, "WINDOW");
      apb_write(ADDR_SCALE, 32'hDEAD_0123);
      check_register(ADDR_SCALE, 32'h0000_0123, "SCALE");
      wait_config_delivered();

      // Unmapped addresses and read-only registers
      unmapped = '{8'h18, 8'h1C, 8'h20, 8'h24, 8'h40, 8'h7C, 8'h80, 8'hA8, 8'hF0, 8'hFC};
      foreach (unmapped[n]) begin
        apb_read(unmapped[n], data, 1);
        apb_write(unmapped[n], random_word(), 1);
      end
      apb_write(ADDR_ID, random_word(), 1);
      apb_write(ADDR_STATUS, random_word(), 1);
      apb_write(ADDR_ROWS, random_word(), 1);
      apb_write(ADDR_ERRORS, random_word(), 1);
      check_register(ADDR_ID, ID_VALUE, "ID");
      check_register(ADDR_WINDOW, 32'h0000_003C, "WINDOW");
      check_register(ADDR_SCALE, 32'h0000_0123, "SCALE");
      check_register(ADDR_ROWS, 32'd0, "ROWS");
      check_register(ADDR_ERRORS, 32'd0, "ERRORS");
      check_register(ADDR_STATUS, 32'd0, "STATUS");

      // Row 1 runs while WINDOW and SCALE change; it keeps D = 63
      first_scale = random_scale();
      second_scale = random_scale();
      third_scale = random_scale();
      configure(63, first_scale);
      first_row = random_row(STYLE_MIXED);
      second_row = random_row(STYLE_UNIFORM);
      third_row = random_row(STYLE_STEREO);
      fourth_row = random_row(STYLE_MIXED);
      first_row.needs_single_config = 1;
      second_row.needs_single_config = 1;
      third_row.needs_single_config = 1;
      fourth_row.needs_single_config = 1;
      queue_row(first_row, GAPS_NONE, 0, 0);
      queue_row(second_row, GAPS_NONE, 1, 0);
      wait_ready(first_row);
      wait_until_ps(latest(core_release_ps, first_row.ready_ps) + STATUS_SETTLE_PS);
      wait_busy();
      apb_write(ADDR_WINDOW, 100);
      apb_read_now(ADDR_STATUS, data, 0);
      if (data[0] !== 1'b1)
        report_error("STATUS.CFG_PENDING clear right after a WINDOW write");
      apb_write(ADDR_SCALE, second_scale);
      wait_config_delivered();

      // Row 2 completes after the transfer and uses D = 100
      hold_releases++;
      queue_row(third_row, GAPS_NONE, 0, 0);

      // Row 3 waits behind row 2 while the configuration changes again
      wait_drained(first_row);
      wait_until_ps(first_row.drained_ps + STATUS_SETTLE_PS);
      wait_busy();
      wait_ready(third_row);
      apb_write(ADDR_WINDOW, 5);
      apb_write(ADDR_SCALE, third_scale);
      wait_config_delivered();

      // Row 4 after a WINDOW write alone
      queue_row(fourth_row, GAPS_NONE, 1, 0);
      wait_first_output(third_row);
      apb_write(ADDR_WINDOW, 20);
      wait_config_delivered();
      hold_releases++;

      // BUSY clears once everything has drained
      wait_all_drained();
      wait_until_ps(last_drain_ps + STATUS_SETTLE_PS);
      check_register(ADDR_STATUS, 32'd0, "STATUS");

      // Status words across pclk stops at several phases of the status round.
      // The first beat with tuser opens a row, and each later one is an error.
      beat = '{random_pixel(128), 1'b0, 1'b1, 0, 0, 1'b0, -1, 1'b0};
      source_queue.push_back(beat);
      wait_all_drained();
      for (int pass = 0; pass < STOP_PASSES; pass++)
        check_status_across_stop(pass);
      finish_run();
    endtask

    // ------------------------------------------------------------------
    // Test: reset_core
    // ------------------------------------------------------------------

    // These rows can start on either side of the next step's WINDOW write
    task queue_traffic(input int count);
      attn_row row;
      for (int n = 0; n < count; n++) begin
        row = random_row(random_range(0, 3));
        queue_row(row, GAPS_LIGHT, 0, 0);
      end
    endtask

    task run_reset_core();
      logic [31:0] data;
      bit          slave_error;
      bit          completed;
      attn_row     row;
      bit          pause;

      run_limit_cycles = 260_000;
      sink_ready_percent = 70;
      configure(random_range(0, 6), random_scale());
      queue_traffic(2);

      // The reset falls 0 .. 53 cycles after a WINDOW write, across the whole transfer
      for (int step = 0; step < 54; step++) begin
        pause = (step == 7 || step == 41);
        wait_cycles(random_range(0, 700));
        if (random_range(0, 1) != 0)
          apb_write(ADDR_SCALE, random_scale());
        apb_write(ADDR_WINDOW, random_range(0, 6));

        // With pclk stopped after the reset no transfer can complete, so the
        // next row must wait for pclk even though its data is complete.
        if (pause) begin
          wait_config_delivered();
          core_reset_after(random_range(0, 20));
          pclk_paused = 1;
        end else
          core_reset_after(step);

        row = random_row(random_range(0, 3));
        row.needs_single_config = 1;
        queue_row(row, GAPS_LIGHT, !pause, 0);

        // The release is polled, because in this Verilator version a wait on a
        // named event that fired earlier resumes at once.
        while (core_in_reset)
          @(core_tick);

        if (!pause) begin
          apb_transfer(1'b0, ADDR_STATUS, '0, data, slave_error, completed);
          if (!completed || slave_error)
            report_error("STATUS read in the first cycle after rst_core_n failed");
          else if (data[0] !== 1'b1)
            report_error($sformatf("STATUS reads %h in the first cycle after rst_core_n, CFG_PENDING clear", data));
          wait_config_delivered();
          hold_releases++;
        end else begin
          wait_cycles(2500);
          if (row.first_output_ps != 0)
            report_error("a row ran after rst_core_n before any configuration transfer");
          pclk_paused = 0;
          wait_config_delivered();
        end
        queue_traffic(2);
        wait_drained(row);
      end

      // The configuration is delivered before the fall, so only the core's
      // request can set CFG_PENDING. The first read has its access phase 40 ns
      // after the fall at the earliest. The setup waits 31 ns rather than 30,
      // because now_ps() drops the fraction of a nanosecond in this simulator.
      for (int step = 0; step < SETTLED_RESETS; step++) begin
        wait_cycles(random_range(0, 700));
        wait_config_delivered();
        core_reset_after(random_range(0, 20));
        row = random_row(random_range(0, 3));
        row.needs_single_config = 1;
        queue_row(row, GAPS_LIGHT, 1, 0);

        while (now_ps() < core_reset_fall_ps + PENDING_SETUP_PS)
          @(posedge pclk);
        apb_transfer(1'b0, ADDR_STATUS, '0, data, slave_error, completed);
        if (!completed || slave_error || data[0] !== 1'b1)
          report_error($sformatf("STATUS 40 ns after rst_core_n fell: completed %b pslverr %b data %h, expected CFG_PENDING 1",
                                 completed, slave_error, data));

        while (core_in_reset)
          @(core_tick);
        apb_transfer(1'b0, ADDR_STATUS, '0, data, slave_error, completed);
        if (!completed || slave_error || data[0] !== 1'b1)
          report_error($sformatf("STATUS after the rst_core_n release: completed %b pslverr %b data %h, expected CFG_PENDING 1",
                                 completed, slave_error, data));
        wait_config_delivered();
        hold_releases++;
        queue_traffic(2);
        wait_drained(row);
      end
      finish_run();
    endtask

    // ------------------------------------------------------------------
    // Test: scale_switch
    // ------------------------------------------------------------------

    // At D = 1, lane 7 takes its first key one slot before the group's last,
    // so in the last group of a row that key reaches the scale stage with the
    // next row's scale already at the tile pins. Two rows are loaded while
    // pclk is stopped after a core reset, so that the second starts right
    // after the first, with a scale that the core takes while the first runs.
    // Pixel 255 of the first row weighs two opposite values by a dot product
    // of 1600, so its result depends strongly on the scale.
    task run_scale_switch();
      attn_row first_row;
      attn_row second_row;
      int      scales [4];

      run_limit_cycles = 30_000;
      sink_ready_percent = 100;
      log_rows = 1;
      scales = '{'hFFFF, 'h0031, 'h0020, 'h8000};

      for (int pass = 0; pass < 2; pass++) begin
        configure(1, scales[2 * pass]);
        core_reset_after(random_range(0, 20));
        pclk_paused = 1;

        first_row = random_row(STYLE_UNIFORM);
        second_row = random_row(STYLE_UNIFORM);
        first_row.queries[PIXELS - 1] = flat_pixel(10);
        first_row.keys[PIXELS - 2] = flat_pixel(0);
        first_row.keys[PIXELS - 1] = flat_pixel(10);
        first_row.values[PIXELS - 2] = flat_pixel(-100);
        first_row.values[PIXELS - 1] = flat_pixel(100);
        queue_row(first_row, GAPS_NONE, 0, 0);
        queue_row(second_row, GAPS_NONE, 0, 0);
        wait_ready(second_row);
        wait_cycles(100);
        if (first_row.first_output_ps != 0)
          report_error("a row ran after rst_core_n before any configuration transfer");

        pclk_paused = 0;
        wait_config_delivered();
        apb_write(ADDR_SCALE, scales[2 * pass + 1]);
        wait_config_delivered();
        if (first_row.first_output_ps != 0)
          report_error("the first row ended before the second row's scale was delivered");
        wait_drained(second_row);
      end
      finish_run();
    endtask

    // ------------------------------------------------------------------
    // Test: reset_apb
    // ------------------------------------------------------------------

    task run_reset_apb();
      logic [31:0] data;
      bit          slave_error;
      bit          completed;
      attn_row     previous;
      attn_row     current;
      attn_row     next;
      int          offset;
      int          window;
      int          low_edges;

      run_limit_cycles = 90_000;
      sink_ready_percent = 80;
      log_rows = 1;
      configure(random_range(48, 64), random_scale());
      current = random_row(STYLE_UNIFORM);
      current.needs_single_config = 1;
      queue_row(current, GAPS_LIGHT, 0, 0);
      wait_ready(current);
      previous = null;

      // presetn falls from the setup phase of a WINDOW write (offset -2) to
      // nine cycles after it, while a row runs
      for (int step = 0; step < 12; step++) begin
        offset = step - 2;
        if (previous != null)
          wait_drained(previous);
        wait_until_ps(latest(latest(last_drain_ps, core_release_ps), current.ready_ps) + STATUS_SETTLE_PS);
        wait_busy();
        next = random_row(random_range(0, 3));
        next.needs_single_config = 1;
        queue_row(next, GAPS_LIGHT, 1, 0);

        window = random_range(48, 64);
        low_edges = 0;
        @(posedge pclk);
        if (offset >= 0) begin
          apb_write_now(ADDR_WINDOW, window, 0);
          repeat (offset)
            @(posedge pclk);
          presetn_next = 1'b0;
        end else begin
          apb_psel_next = 1'b1;
          apb_penable_next = 1'b0;
          apb_pwrite_next = 1'b1;
          apb_paddr_next = ADDR_WINDOW;
          apb_pwdata_next = window;
          if (offset == -2)
            presetn_next = 1'b0;
          @(posedge pclk);
          if (offset == -1) begin
            apb_penable_next = 1'b1;
            presetn_next = 1'b0;
          end else begin
            apb_idle();
            low_edges = 1;
          end
        end

        while (low_edges < APB_RESET_CYCLES) begin
          @(posedge pclk);
          apb_idle();
          low_edges++;
        end

        // WINDOW in the first cycle after presetn, then the reset values. The
        // last row runs with the reset values that presetn alone sends.
        presetn_next = 1'b1;
        if (step < 11) begin
          window = random_range(48, 64);
          apb_transfer(1'b1, ADDR_WINDOW, window, data, slave_error, completed);
          if (!completed || slave_error)
            report_error("WINDOW write in the first cycle after presetn failed");
          check_register(ADDR_SCALE, RESET_SCALE, "SCALE after presetn");
          check_register(ADDR_WINDOW, window, "WINDOW");
          check_register(ADDR_ID, ID_VALUE, "ID");
          apb_write(ADDR_SCALE, random_scale());
        end else begin
          apb_transfer(1'b0, ADDR_WINDOW, '0, data, slave_error, completed);
          if (!completed || slave_error || data !== RESET_WINDOW)
            report_error($sformatf("WINDOW read in the first cycle after presetn: %h", data));
          check_register(ADDR_SCALE, RESET_SCALE, "SCALE after presetn");
        end
        wait_config_delivered();
        hold_releases++;
        wait_ready(next);
        previous = current;
        current = next;
      end
      close_phase();
      reset_apb_status();
      finish_run();
    endtask

    // ------------------------------------------------------------------
    // Test: reset_both
    // ------------------------------------------------------------------

    task run_reset_both();
      logic [31:0] data;
      bit          slave_error;
      bit          completed;
      attn_row     row;

      run_limit_cycles = 90_000;
      sink_ready_percent = 70;
      configure(random_range(0, 6), random_scale());
      queue_traffic(2);

      // Both resets fall together, 0 .. 11 pclk cycles after a WINDOW write
      for (int step = 0; step < 12; step++) begin
        wait_cycles(random_range(0, 700));
        apb_write(ADDR_WINDOW, random_range(0, 6));
        repeat (step)
          @(posedge pclk);
        presetn_next = 1'b0;
        core_reset_next = 1;
        wait (core_in_reset);

        row = random_row(random_range(0, 3));
        row.needs_single_config = 1;
        queue_row(row, GAPS_LIGHT, 1, 0);
        repeat (APB_RESET_CYCLES)
          @(posedge pclk);

        // STATUS or WINDOW in the first cycle after presetn
        presetn_next = 1'b1;
        if (step % 2 == 1) begin
          apb_transfer(1'b0, ADDR_STATUS, '0, data, slave_error, completed);
          if (!completed || slave_error || data[0] !== 1'b1)
            report_error($sformatf("STATUS in the first cycle after both resets: completed %b pslverr %b data %h, expected CFG_PENDING 1",
                                   completed, slave_error, data));
        end
        apb_transfer(1'b1, ADDR_WINDOW, random_range(0, 6), data, slave_error, completed);
        if (!completed || slave_error)
          report_error("WINDOW write after both resets failed");
        check_register(ADDR_SCALE, RESET_SCALE, "SCALE after presetn");
        check_register(ADDR_ERRORS, 32'd0, "ERRORS after both resets");
        check_register(ADDR_ROWS, 32'd0, "ROWS after both resets");
        apb_write(ADDR_SCALE, random_scale());
        wait_config_delivered();
        hold_releases++;
        queue_traffic(2);
        wait_drained(row);
      end
      close_phase();
      scan_hold();
      finish_run();
    endtask

    // ------------------------------------------------------------------
    // Phase: slow_receiver, after backpressure
    // ------------------------------------------------------------------

    task slow_receiver();
      attn_row row;
      int      first;
      int      row_spacing;
      longint  spacing;
      longint  bound;

      open_phase("slow_receiver", 30_000 + 6 * PIXELS * (32 * SLOT_CYCLES + 1));
      sink_ready_percent = 100;
      log_rows = 1;
      configure(random_range(4, 12), random_scale());

      // Stalls of one to four cycles inside packets, at a packet start and before the last beat
      first = rows_checked;
      stall_plan.push_back('{first, 20, 1});
      stall_plan.push_back('{first, 40, 2});
      stall_plan.push_back('{first, 60, 3});
      stall_plan.push_back('{first, 80, 4});
      stall_plan.push_back('{first, 120, 1});
      stall_plan.push_back('{first, 121, 3});
      stall_plan.push_back('{first, 200, 1});
      stall_plan.push_back('{first + 1, 0, 3});
      stall_plan.push_back('{first + 1, 128, 1});
      stall_plan.push_back('{first + 1, 255, 1});
      for (int n = 0; n < 2; n++) begin
        row = random_row(n % 4);
        row.needs_single_config = 1;
        queue_row(row, GAPS_NONE, 0, 0);
      end
      wait_all_drained();

      // m_axis_tready low, high, high, repeated
      sink_period = 3;
      sink_high = 2;
      for (int n = 0; n < 2; n++) begin
        row = random_row(n + 2);
        row.needs_single_config = 1;
        queue_row(row, GAPS_NONE, 0, 0);
      end
      wait_all_drained();

      // m_axis_tready high for two cycles in every 32 slots plus one. The
      // receiver then takes a row in 128 such periods, within the spacing of
      // rows back to back at D = 255, so the tiles still set the row rate.
      row_spacing = row_min_cycles(255) + 6;
      sink_period = 32 * SLOT_CYCLES + 1;
      if (PIXELS / sink_high * sink_period >= row_spacing)
        report_error($sformatf("a receiver period of %0d cycles cannot keep up with rows %0d cycles apart", sink_period,
                               row_spacing));
      configure(255, style_scale(STYLE_STEREO));
      first = rows_checked;
      for (int n = 0; n < 4; n++) begin
        row = random_row(STYLE_STEREO);
        row.needs_single_config = 1;
        queue_row(row, GAPS_NONE, 0, 0);
      end
      wait_all_drained();

      // A row's drain may start anywhere in the receiver's period, so each
      // row ends within one period of the row schedule
      bound = row_spacing + sink_period;
      for (int n = first + 1; n < row_end_cycles.size(); n++) begin
        spacing = row_end_cycles[n] - row_end_cycles[n - 1];
        note($sformatf("rows %0d and %0d ended %0d cycles apart", n - 1, n, spacing));
        if (spacing > bound)
          report_error($sformatf("rows at D = 255 ended %0d cycles apart with m_axis_tready high 2 cycles in %0d, expected at most %0d (N + 6 = %0d)",
                                 spacing, sink_period, bound, row_spacing));
      end
      sink_period = 0;
    endtask

    // ------------------------------------------------------------------
    // Phase: reset_apb_status, after reset_apb
    // ------------------------------------------------------------------

    // ROWS and STATUS back to back after presetn, up to 400 ns after the
    // release. The core has been idle since the row's last beat, more than
    // 400 ns before the release, so no snapshot may show BUSY, and ROWS may
    // read only the reset value and then the core's count.
    task check_status_after_presetn(input int rows_expected, input int offset_ns);
      logic [31:0] rows_read;
      logic [31:0] status;
      bit          slave_error;
      bit          completed;
      int          count_reads;
      bit          watched;
      longint      setup_ps;

      count_reads = 0;
      watched = 0;
      presetn_next = 1'b1;
      while (!stopping && !watched) begin
        setup_ps = now_ps();
        apb_transfer(1'b0, ADDR_ROWS, '0, rows_read, slave_error, completed);
        if (!completed || slave_error)
          report_error($sformatf("ROWS read after presetn failed (fall %0d ns after the last beat)", offset_ns));
        else if (rows_read === rows_expected)
          count_reads++;
        else if (rows_read !== 32'd0 || count_reads != 0 || setup_ps > presetn_release_ps + STATUS_DELAY_PS)
          report_error($sformatf("ROWS reads %0d %0d ns after presetn rose, the core holds %0d since %0d ns before the fall",
                                 rows_read, (setup_ps - presetn_release_ps) / 1000, rows_expected, offset_ns));

        apb_transfer(1'b0, ADDR_STATUS, '0, status, slave_error, completed);
        if (!completed || slave_error)
          report_error($sformatf("STATUS read after presetn failed (fall %0d ns after the last beat)", offset_ns));
        else if (status[1] !== 1'b0) begin
          report_error($sformatf("STATUS.BUSY reads 1 %0d ns after presetn rose, the core idle since %0d ns before the fall",
                                 (now_ps() - presetn_release_ps) / 1000, offset_ns));
          void'(busy_reads.pop_back());
        end
        // The count is judged inside the loop. After the loop, Verilator
        // 5.046 read count_reads as the value it had before the loop.
        watched = (now_ps() >= presetn_release_ps + STATUS_WATCH_PS);
        if (watched && count_reads == 0)
          report_error($sformatf("ROWS never read %0d after presetn", rows_expected));
      end
    endtask

    task reset_apb_status();
      attn_row row;
      longint  fall_ps;
      longint  resume_ps;
      int      scale;
      int      first_window;
      int      second_window;
      string   first_beat;

      open_phase("reset_apb_status", 250_000);
      sink_ready_percent = 100;
      configure(random_range(0, 3), random_scale());
      row = random_row(STYLE_UNIFORM);
      row.needs_single_config = 1;
      queue_row(row, GAPS_NONE, 0, 0);
      wait_drained(row);

      // presetn falls 2 to 95 ns after the last beat of a row is taken, so
      // that some fall meets a status request raised before that beat
      for (int offset_ns = 2; offset_ns <= 95; offset_ns += 3) begin
        configure(random_range(0, 3), random_scale());
        row = random_row(random_range(0, 3));
        row.needs_single_config = 1;
        queue_row(row, GAPS_NONE, 0, 0);
        wait_drained(row);

        fall_ps = row.drained_ps + longint'(offset_ns) * 1000;
        presetn_fall_ps = fall_ps;
        while (presetn !== 1'b0)
          @(core_tick);
        wait_until_ps(fall_ps + PRESETN_HOLD_PS);
        @(posedge pclk);
        check_status_after_presetn(rows_since_reset & 'hFFFF, offset_ns);
      end

      // The mirror case on the configuration handshake. rst_core_n falls 0 to
      // 88 cycles after a WINDOW write, across its transfer and the return to
      // idle. WINDOW changes again during the reset, and pclk stops 60 ns
      // after the fall, with the core still in reset, so that after the
      // release the core can only take a transfer that the pclk side started
      // during the reset. The row sent meanwhile must use the second WINDOW.
      scale = random_range(1, 64);
      first_window = 0;
      second_window = 7;
      core_reset_hold_ps = 80_000;
      for (int step = 0; step < 23; step++) begin
        configure(3, scale);
        apb_write(ADDR_WINDOW, first_window);
        core_reset_after(4 * step);
        fall_ps = core_reset_fall_ps;
        apb_write(ADDR_WINDOW, second_window);
        if (!core_in_reset)
          report_error("the second WINDOW write ended after the release of rst_core_n");
        wait_until_ps(fall_ps + 60_000);
        pclk_paused = 1;
        while (core_in_reset)
          @(core_tick);

        row = random_row(STYLE_UNIFORM);
        queue_row(row, GAPS_NONE, 0, 0);
        wait_ready(row);
        wait_cycles(600);
        resume_ps = now_ps();
        pclk_paused = 0;
        wait_config_delivered();
        wait_drained(row);
        first_beat = (row.first_output_ps < resume_ps) ? "while pclk was stopped" : "after pclk resumed";
        if (row.used_window != second_window)
          report_error($sformatf("row %s after rst_core_n %0d cycles after a WINDOW write used D %0d, expected %0d (first result beat %s)",
                                 row.name, 4 * step, row.used_window, second_window, first_beat));
      end
      core_reset_hold_ps = CORE_RESET_CYCLES * core_period_ps;
    endtask

    // ------------------------------------------------------------------
    // Phase: scan_hold, after reset_both
    // ------------------------------------------------------------------

    function void set_core_period(longint period_ps);
      core_half_ps = period_ps / 2;
      core_period_ps = period_ps;
    endfunction

    task scan_hold();
      attn_row row;
      longint  functional_ps;

      open_phase("scan_hold", 40_000);
      sink_ready_percent = 100;
      log_rows = 1;
      functional_ps = core_period_ps;
      configure(random_range(8, 63), random_scale());
      row = random_row(STYLE_MIXED);
      row.needs_single_config = 1;
      queue_row(row, GAPS_NONE, 0, 0);
      wait_drained(row);
      wait_cycles(20);

      // Shift with both clocks at 10 ns, then with clk_core at its functional
      // period. The stream ports carry no meaning in shift mode, so the core
      // checks stay off until the resets that follow.
      core_checks_on = 0;
      sink_ready_percent = 0;
      set_core_period(SCAN_PERIOD_PS);
      wait_cycles(2);
      scan_en_next = 1;
      wait_cycles(SCAN_CYCLES);
      set_core_period(functional_ps);
      wait_cycles(SCAN_CYCLES);
      scan_en_next = 0;
      wait_cycles(1);

      // Both resets before any functional check
      @(posedge pclk);
      presetn_next = 1'b0;
      core_reset_next = 1;
      wait (core_in_reset);
      repeat (APB_RESET_CYCLES)
        @(posedge pclk);
      presetn_next = 1'b1;
      while (core_in_reset)
        @(core_tick);
      sink_ready_percent = 100;
      check_reset_values(0);

      configure(random_range(8, 63), random_scale());
      for (int n = 0; n < 2; n++) begin
        row = random_row(n);
        row.needs_single_config = 1;
        queue_row(row, GAPS_NONE, 0, 0);
      end
    endtask

  endclass

  // ------------------------------------------------------------------
  // Main
  // ------------------------------------------------------------------

  initial begin
    bench_sequences tests;
    int             name_hash;

    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.111;

    name_hash = 0;
    for (int n = 0; n < test_name.len(); n++)
      name_hash = name_hash * 31 + int'(test_name[n]);
    random_state = 64'h9E37_79B9_7F4A_7C15 ^ (longint'(seed) << 20) ^ longint'(name_hash);
    repeat (4)
      void'(random_word());

    core_half_ps = 2 * longint'(period_ns * 250.0);
    core_period_ps = 2 * core_half_ps;
    pclk_phase_ps = 3001 + 2 * random_range(0, 2999);
    run_limit_cycles = 1_000_000;
    config_events.push_back('{0, RESET_WINDOW, RESET_SCALE});
    register_window = RESET_WINDOW;
    register_scale = RESET_SCALE;
    $display("test %s, seed %0d, clk_core period %0d ps, pclk phase %0d ps", test_name, seed, core_period_ps,
             pclk_phase_ps);

    // Pins before the first edge of either clock, then both resets between edges
    rst_core_n = 1'b1;
    presetn = 1'b1;
    scan_en = 1'b0;
    scan_in = '0;
    s_axis_tvalid = 1'b0;
    s_axis_tdata = '0;
    s_axis_tlast = 1'b0;
    s_axis_tuser = 1'b0;
    m_axis_tready = 1'b0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = '0;
    apb_pwdata = '0;
    #2.001;
    core_reset_hold_ps = 100_000;
    presetn_next = 1'b0;
    rst_core_n = 1'b0;
    presetn = 1'b0;

    tests = new;
    tests.power_on();
    case (test_name)
      "workload":     tests.run_workload();
      "halfrate":     tests.run_halfrate();
      "idle":         tests.run_idle();
      "windows":      tests.run_windows();
      "backpressure": tests.run_backpressure();
      "starvation":   tests.run_starvation();
      "protocol":     tests.run_protocol();
      "apb":          tests.run_apb();
      "reset_core":   tests.run_reset_core();
      "reset_apb":    tests.run_reset_apb();
      "reset_both":   tests.run_reset_both();
      "scale_switch": tests.run_scale_switch();
      default:
        stop_run($sformatf("BENCH FAIL: unknown test %s", test_name));
    endcase
  end

endmodule
