# Fascia-ATTN

Fascia-ATTN is the epipolar attention engine of a phone SoC's depth NPU, hardened on
ASAP7 at 900 MHz. Each pass computes one attention head over a rectified stereo pair:
every left pixel of a 256-pixel feature row (16 INT8 channels) attends to the right
pixels within a programmed disparity window, through an exact INT8 dot product, a
base-2 online softmax with a table exp2, and a round-half-even INT8 normalizer. Eight
hardened tiles `attn_tile` (one query lane each) sit under a top level `fascia_attn`
that holds eight 256x128 SRAMs, the stream loader, the broadcast feeder and spine, the
result collector and the APB registers. Results are bit-exact against the Python model
in `model/`.

## Status

The design is **not signed off** as a whole. The tile `attn_tile` passes the sign-off
command in full (SIGNOFF PASS, run R17, on the layout of run R11 with the outline goal
and the longer bench). The top `fascia_attn` was built again (run R16) with a power
grid sized from a calculation, a tile clock feed anchored on the stream port window,
and two post-route ECO passes that balance the clock groups and repair hold on
extracted wires. The sign-off run of the second pass passes 25 checks, IR drop (1.21%
against 2.2%), port skew, routing, DRC and LVS among them, and misses hold (-24.6 ps at
FF on 28 endpoints), slew at one pin (324.9 ps against 320) and clock pin slew at TT on
10 pclk pins (63.5 ps against 60). A threshold voltage trim of the clock on that
database then passed the flat clock check (insertion 593.0 ps, every stream port
register inside 550 to 595 ps, balance skew 54.9 ps) and left hold at -11.3 ps on 2
endpoints, but the trim wrote the database after an extraction that drops the router's
patches, so its sign-off run failed routing (21,854 Min_Area and Corner_Spacing
markers), DRC and LVS. The trim script is corrected (commit dd4059d), and the trimmed top is
to be built again from the second pass. The open items stand in signoff/pending with
their figures. The RTL is frozen at commit 0eb08b6 (specification, section 12); later
RTL changes need a reason from a report, a review or a failing test. The figures below
name their run and commit; "R16 trim" is the trimmed database of run R16 (commit
2a8e79a), whose layout is not valid.

| Target (specification) | Limit | Measured | Run, commit |
|---|---|---|---|
| Row time at D = 255 (bench_row_cycles) | at most 4,400 cycles | 4,358 | R16, c0227a4 |
| Group latency (latency-check) | at most 44 cycles | 31 (COLUMNS 16), 32 (COLUMNS 8) | latency-check, 3de5b38 |
| Operand toggles on masked and invalid keys (toggles-check) | none | 0 on 64,325 masked slots each | toggles-check, 3de5b38 |
| Coverage, lines / branches | 90% / 90% | 100% / 100% (tile and top) | R17, af9c630; R16, c0227a4 |
| Mutants caught, all / control | 85% / 70% | top 96.7% / 90.0%, tile 93.3% / 85.0% | R16, c0227a4; R17, af9c630 |
| Tile full sign-off | SIGNOFF PASS | PASS | R17, af9c630 |
| Tile setup / hold slack, sign-off | at least 0 | +29.3 ps (SS) / +5.5 ps (FF) | R17, af9c630 |
| Tile clock skew / mean insertion, sign-off | 80 ps / 350 ps | 48.5 ps / 261.9 ps | R17, af9c630 |
| Tile static IR drop | at most 0.8% | 0.24% | R17, af9c630 |
| Tile die area (goal) | at most 9,750 um2 | 9,702 um2 | R17, af9c630 |
| Tile cells (synthesized) | at most 56,000 (plan 28,000) | 42,120 | R09, 0eb08b6 |
| Tile starting utilization | 58% | 58.01% | R09, 0eb08b6 |
| Top flat starting utilization | 52% | 52.0% | R14, dc6e54c |
| Top die area (goal) | at most 114,400 um2 | 113,828 um2 | R16, c0227a4 |
| Tile channels | at most 12 um | 4.0 um | R14, dc6e54c |
| SLVT share, tile / top (slvt-share) | at most 32% | 0.27% / 0.68% | R14, dc6e54c |
| Scan shift, tile and top (scan-shift-tile, scan-shift-top) | every chain flushes | pass, 4 chains (R13) and 36 chains (R14) | R13, c8cf408; R14, dc6e54c |
| Four-state reset, tile and top (four-state-tile, four-state-top) | no unknown control output | pass | 3de5b38 |
| Top full sign-off | SIGNOFF PASS | FAIL: 25 passed; open slack (hold) and electrical; clocks (slew at TT); ir and port skew pass but their stale pending rows failed. After the trim also routing, DRC and LVS, from the dropped patches (23 passed) | R16, c0227a4; R16 trim, 2a8e79a |
| Top setup / hold slack, sign-off | at least 0 | +22.8 ps (SS) / -24.6 ps (FF, 28 endpoints); hold -11.3 ps (FF, 2 endpoints) after the trim | R16, c0227a4; R16 trim, 2a8e79a |
| Top static IR drop | at most 2.2% | 1.21% (7.6 mV) | R16, c0227a4 |
| Top port skew / clock pin slew at TT, sign-off | 55.6 ps / 60 ps | 33.2 ps / 63.5 ps (10 pclk pins); 61.3 ps (7 pins) after the trim | R16, c0227a4; R16 trim, 2a8e79a |
| Insertion, clk_core to any sink (flat-clock) | at most 595 ps | 601.6 ps (one port group); 593.0 ps after the trim | R16, c0227a4; R16 trim, 2a8e79a |
| Balance skew across the block / within a tile (flat-clock) | 100 ps / 80 ps | 67.1 ps / 48.5 ps at SS; 54.9 / 59.2 / 81.1 ps across the block at SS / TT / FF after the trim | R16, c0227a4; R16 trim, 2a8e79a |
| Stream port register window (flat-clock) | 550 to 595 ps | 554.1 to 601.6 ps, 129 of 294 over (one group); 554.1 to 579.0 ps, none outside, after the trim | R16, c0227a4; R16 trim, 2a8e79a |
| Flat timing (flat-timing) | met at SS, TT and FF | setup -8.7 ps at SS (m_axis_tready against the external clock); hold -4.1 / -16.1 ps (SS / TT); after the trim hold +1.0 ps at SS and stream output hold -23.7 / -40.7 ps at TT / FF (m_axis_tdata against the external clock) | R16, c0227a4; R16 trim, 2a8e79a |
| Idle and half-rate power (power-ratios) | 15% / 60% of full load | 3.03% / 51.01% | R13, c8cf408 |

![Routed top](doc/images/fascia_attn_final.png)

*The routed top (run R16), M4 and M5 shown: SRAM banks at the west end, the stream logic
between them, eight tiles in two rows with the spine of 17.3 um between them.*

![VSS drop](doc/images/fascia_attn_ir_vss_r16.png)

*The VSS drop of run R16 (7.4 mV, 1.17%; VDD 1.21%), drawn by make ir-map from the
sign-off run's voltage file. Tiles and SRAMs are single nodes of the analysis, painted
with their node's drop. Run R14's map (8.5%) is in the specification, section 8.4.*

![Clock arrivals](doc/images/fascia_attn_clock_groups_r16.png)

*Late clock arrivals at SS by sink group (run R16, second ECO pass), drawn by make
clock-histogram from flat-clock's files. The lines mark the stream port window of 550
to 595 ps. The port registers over 595 ps are the one group behind
u_collector/u_out_icg.*

Closed: the specification and its review tables (doc/, with the review of the changed
plan, DR-21 to DR-28), the reference model with its tests and directed cases, the
full-size RTL of both levels, the self-checking testbench with coverage and mutants (in
CI), the tile from RTL to GDS with SIGNOFF PASS, the top from RTL to GDS with scan
chains, clock tree and ECO stage, its LEF and Liberty views at SS, TT and FF (make
top-views), the top's power grid (IR drop passes), the skew definition (a balance
figure read as sign-off reads clock skew, established on the tile at 48.45 ps against
sign-off's 48.45 ps), the hand-off folder (make handoff, with checksums of the power
runs' activity), and the own checks for group latency, operand toggles, four-state
reset, scan shift, SLVT share and the idle and half-rate power ratios.

Open (signoff/pending): hold at FF, one slew pin, clock pin slew at TT on pclk, flat
timing against the external clock, and the trimmed database's routing and LVS. Each
ECO pass ends with a full detailed route on the updated guides, which moves the clock
groups by up to 45 ps and hold by about 14 ps, and a delay buffer of the ECO can land
microns from its gate, so the corrections of one pass do not survive its own route.
The threshold voltage trim on the routed database, which changes no wire, closed the
flat clock targets. It must be run again from a second-pass database with the
corrected script. The power ratios were measured on run R13 and not again on run R16.

## Tools

The project needs the machine's `signoff` command (version 1.6d), which is the project's
sign-off: only SIGNOFF PASS counts as signed off. It also uses OpenROAD-flow-scripts with
OpenROAD and Yosys (with read_slang), OpenSTA (sta), Verilator 5, Icarus Verilog for
the four-state reset check, the ASAP7 platform of the flow, and Python 3 with pytest.

## Use

| Command | What it does |
|---|---|
| `make test` | the continuous-integration checks (about 30 minutes) |
| `make model-test` | the model's pytest tests |
| `make cases-check` | regenerates tests/cases and compares it with the committed files |
| `make function` | signoff run on the top with lock, design, bench, coverage and mutants |
| `make tile-place` | the tile through synthesis, floorplan and placement |
| `make top-place` | the top through synthesis, floorplan and placement |
| `make place` | both levels through placement, with the tile's abstract views |
| `make assertions` | every bench run again with the RTL assertions compiled in |
| `make floorplan-check top-floorplan-check` | floorplan and scan targets of the placed levels |
| `make tile-gate top-gate` | open timing setup, illegal placement and floating supplies of the placed levels |
| `make tile-build top-build` | each level from RTL to GDS, with its LEF and Liberty views at SS, TT and FF (build/flow/LEVEL/views); the netlist, SPEF and SDC are in the flow's results |
| `make tile-signoff top-signoff` | the sign-off command on each level, in build/signoff/ |
| `make top-eco top-eco2 top-trim` | the top's ECO passes and clock trim, each from the database of the step before |
| `make clock-histogram ir-map` | clock arrivals by sink group, and the drop map of one rail, from the last flat-clock and sign-off runs |
| `make handoff` | the hand-off folder build/handoff/fascia_attn with its manifest |
| `make own-checks` | flat timing, flat clock, SLVT share, power ratios, latency, toggles, scan shift, four-state reset |
| `make signoff` | both levels rebuilt, signed off and checked, in that order |

Every result is written under `build/`.

## Layout

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog, one module per file |
| tb/ | top-level testbench |
| model/ | bit-exact Python model and its tests |
| tests/ | directed cases and their generator, the tile's unit harness |
| constraints/ | SDC by level and mode |
| flow/ | ORFS configurations and hooks for each level |
| scripts/ | CI and the project's own checks |
| signoff/ | sign-off configurations and locked limits |
| doc/ | specification, interface, integration notes, design review |
| runs/ | run table and records |
