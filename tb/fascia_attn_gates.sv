// ------------------------------------------------------------------
// fascia_attn_gates.sv
// Testbench wrapper checking the tiles' normalizer clock gates
// ------------------------------------------------------------------

`timescale 1ns/1ps

// The normalizer gate of one tile, judged from the tile's pins. The
// gate must pass the edge that ends a cycle in which the tile holds its
// reset, a group's first or last slot is at the copy stage, or the
// normalizer holds a group, and no other edge.
module normalizer_gate_check #(
  parameter int LANE = 0
) (
  input logic clk_core,
  input logic rst_core_n,
  input logic bc_first,
  input logic bc_last,
  input logic res_valid,
  input logic scan_en,
  input logic root_clock,
  input logic normalize_clock
);

  // cycles from a slot at the pin to the copy stage, and from there
  // to res_valid (normalize 9, result 1)
  localparam int COPY_STAGE   = 9;
  localparam int GROUP_CYCLES = 10;

  // ------------------------------------------------------------------
  // Gate pulses
  // ------------------------------------------------------------------
  longint  root_pulses      = 0;
  longint  normalize_pulses = 0;
  realtime root_edge_time   = 0;
  realtime reset_fall_time  = -1;

  always @(posedge root_clock) begin
    root_pulses++;
    root_edge_time = $realtime;
  end

  // The top's reset asserts asynchronously, and may fall between the
  // sample at mid-cycle and the edge that the tile registers it at.
  always @(negedge rst_core_n)
    reset_fall_time = $realtime;

  always @(posedge normalize_clock)
    normalize_pulses++;

  // ------------------------------------------------------------------
  // Tile state from its pins
  // ------------------------------------------------------------------
  logic [COPY_STAGE-1:0] first_stage    = '0;
  logic [COPY_STAGE-1:0] last_stage     = '0;
  int                    busy_cycles    = 0;
  bit                    result_due     = 0;
  bit                    tile_reset     = 0;
  bit                    reset_seen     = 0;
  bit                    first_pin      = 0;
  bit                    last_pin       = 0;
  bit                    reset_pin      = 1;
  realtime               sample_time    = 0;
  bit                    required       = 0;
  bit                    first_alone    = 0;
  string                 cause          = "";
  longint                root_seen      = 0;
  longint                normalize_seen = 0;

  // ------------------------------------------------------------------
  // Figures
  // ------------------------------------------------------------------
  longint tile_cycles    = 0;
  longint openings       = 0;
  longint first_openings = 0;
  int     faults         = 0;

  function automatic void fault(string message);
    faults++;
    bench.report_error($sformatf("u_tile%0d normalizer gate: %s", LANE, message));
  endfunction

  // ------------------------------------------------------------------
  // Check at mid-cycle
  // ------------------------------------------------------------------
  // Pins and pulse counts are read at the falling edge, where nothing
  // changes, so the check is independent of the order in which the
  // simulator evaluates the gated clocks at the rising edge.
  always @(negedge clk_core) begin
    bit root_pulse;
    bit normalize_pulse;

    root_pulse      = root_pulses != root_seen;
    normalize_pulse = normalize_pulses != normalize_seen;
    root_seen       = root_pulses;
    normalize_seen  = normalize_pulses;

    if (normalize_pulse && !root_pulse && reset_seen)
      fault("an edge passed while the root gate was closed");

    if (root_pulse) begin
      // the edge that ended the previous cycle
      if (reset_seen) begin
        tile_cycles++;
        if (normalize_pulse)
          openings++;
        if (normalize_pulse && first_alone)
          first_openings++;
        if (required && !normalize_pulse)
          fault($sformatf("closed in a cycle with %s", cause));
        if (!required && normalize_pulse)
          fault("open in a cycle with no reset, no first or last slot at the copy stage and no group held");
      end

      // one tile cycle on
      result_due = 0;
      if (tile_reset) begin
        first_stage = '0;
        last_stage  = '0;
        busy_cycles = 0;
      end else begin
        if (last_stage[COPY_STAGE-1])
          busy_cycles = GROUP_CYCLES;
        else if (busy_cycles != 0) begin
          busy_cycles--;
          result_due = busy_cycles == 0;
        end
        first_stage = {first_stage[COPY_STAGE-2:0], first_pin};
        last_stage  = {last_stage[COPY_STAGE-2:0], last_pin};
      end
      tile_reset = !reset_pin || (reset_fall_time > sample_time && reset_fall_time < root_edge_time);
      if (tile_reset)
        reset_seen = 1;
    end

    // The group's end is taken from the tile's own result, which must
    // leave as the count of the group runs out.
    if (reset_seen && !tile_reset && res_valid != result_due)
      fault(res_valid ? "res_valid with no group at its end" : "no res_valid at the end of a group");

    // the condition for the edge that ends this cycle
    first_pin   = bc_first;
    last_pin    = bc_last;
    reset_pin   = rst_core_n;
    sample_time = $realtime;

    first_alone = 0;
    if (tile_reset)
      cause = "the tile in reset";
    else if (scan_en)
      cause = "scan_en";
    else if (last_stage[COPY_STAGE-1])
      cause = "a last slot at the copy stage";
    else if (busy_cycles != 0)
      cause = "a group in the normalizer";
    else if (first_stage[COPY_STAGE-1]) begin
      cause       = "a first slot at the copy stage";
      first_alone = 1;
    end else
      cause = "";
    required = cause != "";
  end

  final
    $display("NOTE u_tile%0d normalizer gate: %0d openings in %0d tile cycles, %0d on a first slot alone, %0d faults",
             LANE, openings, tile_cycles, first_openings, faults);

endmodule

module fascia_attn_gates;

  fascia_attn_tb bench ();

  // ------------------------------------------------------------------
  // One check a tile
  // ------------------------------------------------------------------
`define NORMALIZER_GATE_CHECK(n) \
  normalizer_gate_check #(.LANE(n)) u_check``n ( \
    .clk_core        (bench.clk_core), \
    .rst_core_n      (bench.dut.u_tile``n.rst_core_n), \
    .bc_first        (bench.dut.u_tile``n.bc_first), \
    .bc_last         (bench.dut.u_tile``n.bc_last), \
    .res_valid       (bench.dut.u_tile``n.res_valid), \
    .scan_en         (bench.dut.u_tile``n.scan_en), \
    .root_clock      (bench.dut.u_tile``n.u_root_gate.gclk), \
    .normalize_clock (bench.dut.u_tile``n.u_normalize_gate.gclk) \
  );

  `NORMALIZER_GATE_CHECK(0)
  `NORMALIZER_GATE_CHECK(1)
  `NORMALIZER_GATE_CHECK(2)
  `NORMALIZER_GATE_CHECK(3)
  `NORMALIZER_GATE_CHECK(4)
  `NORMALIZER_GATE_CHECK(5)
  `NORMALIZER_GATE_CHECK(6)
  `NORMALIZER_GATE_CHECK(7)

`undef NORMALIZER_GATE_CHECK

endmodule
