// ------------------------------------------------------------------
// fascia_attn_activity.sv
// Activity window around the testbench for power
// ------------------------------------------------------------------

`timescale 1ns/1ps

module fascia_attn_activity;

  fascia_attn_tb bench ();

  localparam logic [7:0] ADDR_STATUS       = 8'h0C;
  localparam int         IDLE_SETTLE       = 200;
  localparam int         IDLE_CYCLES       = 3000;

  string  window_name = "";
  int     open_rows = 0;
  int     close_rows = 0;
  int     rows_accepted = 0;
  bit     config_delivered = 0;
  int     idle_count = 0;
  bit     window_open = 0;
  longint open_ps = 0;
  longint window_cycles = 0;
  int     window_faults = 0;
  bit     stopped = 0;

  function automatic longint now_ps();
    return longint'($realtime * 1000.0);
  endfunction

  // ------------------------------------------------------------------
  // Settings
  // ------------------------------------------------------------------

  initial begin
    if (!$value$plusargs("power_window=%s", window_name)) begin
      $display("POWER WINDOW FAIL: +power_window is required");
      $finish;
    end
    case (window_name)
      "workload": begin
        open_rows  = 3;
        close_rows = 8;
      end
      "halfrate": begin
        open_rows  = 2;
        close_rows = 4;
      end
      "idle": ;
      default: begin
        $display("POWER WINDOW FAIL: unknown window %s", window_name);
        $finish;
      end
    endcase
  end

  // ------------------------------------------------------------------
  // Markers
  // ------------------------------------------------------------------

  always @(posedge bench.pclk) begin
    if (bench.apb_psel && bench.apb_penable && bench.apb_pready && !bench.apb_pwrite
        && bench.apb_paddr == ADDR_STATUS && bench.apb_prdata[0] == 1'b0)
      config_delivered <= 1'b1;
    if (window_open && bench.apb_psel)
      window_faults++;
  end

  always @(posedge bench.clk_core) begin
    if (bench.rst_core_n && bench.s_axis_tvalid && bench.s_axis_tready && bench.s_axis_tuser)
      rows_accepted++;
    if (window_open)
      window_cycles++;
    if (window_name == "idle") begin
      if (window_open && bench.s_axis_tvalid)
        window_faults++;
      if (config_delivered)
        idle_count++;
      if (idle_count == IDLE_SETTLE)
        mark_open();
      if (idle_count == IDLE_SETTLE + IDLE_CYCLES)
        mark_close();
    end
    else begin
      if (rows_accepted == open_rows && !window_open && open_ps == 0)
        mark_open();
      if (rows_accepted == close_rows && window_open)
        mark_close();
    end
  end

  // ------------------------------------------------------------------
  // Window ends
  // ------------------------------------------------------------------

  // Toggle counts start from zero here, and the simulator writes them
  // when the run ends at the close of the window.
  task automatic mark_open();
    window_open = 1;
    open_ps = now_ps();
    $c("Verilated::threadContextp()->coveragep()->zero();");
    $display("POWER WINDOW open %s at %0d ps", window_name, open_ps);
  endtask

  task automatic mark_close();
    window_open = 0;
    $display("POWER WINDOW close %s at %0d ps after %0d clk_core cycles", window_name, now_ps(), window_cycles);
    stop_run();
  endtask

  task automatic stop_run();
    stopped = 1;
    if (bench.error_count != 0 || window_faults != 0)
      $display("POWER WINDOW FAIL: %0d testbench errors, %0d transfers inside the window", bench.error_count,
               window_faults);
    else
      $display("POWER WINDOW PASS %s from %0d ps to %0d ps", window_name, open_ps, now_ps());
    $finish;
  endtask

  final
    if (!stopped)
      $display("POWER WINDOW FAIL: the run ended before window %s closed", window_name);

endmodule
