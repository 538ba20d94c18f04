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

The design is **not signed off** as a whole. The tile `attn_tile` passed the sign-off
command in full (SIGNOFF PASS, run R11). The top `fascia_attn` has been taken through
scan stitching, clock tree, routing and GDS, and its first full sign-off run (run R13)
failed on hold at one endpoint, slew, port-register skew and clock-pin slew, IR drop,
LVS shorts into the tiles and the tile's LEF. Crossings and structure failed in that run
for want of configuration entries, which are now in place and pass in runs of their own.
The other 21 checks passed, DRC, gate-level simulation, mutants, coverage and levels
among them. The open items stand in
signoff/pending with their figures. The RTL is frozen at commit 0eb08b6 (specification,
section 12); later RTL changes need a reason from a report, a review or a failing test.

Targets against measured figures are listed below. Each figure names its run in
`runs/` or the make target of the check, and the commit it was made from.

| Target (specification) | Limit | Measured | Run, commit |
|---|---|---|---|
| Row time at D = 255 (bench_row_cycles) | at most 4,400 cycles | 4,358 | R13, c8cf408 |
| Group latency (latency-check) | at most 44 cycles | 31 (COLUMNS 16), 32 (COLUMNS 8) | latency-check, 3de5b38 |
| Operand toggles on masked and invalid keys (toggles-check) | none | 0 on 64,325 masked slots each | toggles-check, 3de5b38 |
| Coverage, lines / branches | 90% / 90% | 98.4% / 96.6% (tile run) | R11, 3de5b38 |
| Mutants caught, all / control | 85% / 70% | passed at both levels | R11, R13 |
| Tile full sign-off | SIGNOFF PASS | PASS | R11, 3de5b38 |
| Tile setup / hold slack, sign-off | at least 0 | +29.3 ps (SS) / +5.5 ps (FF) | R11, 3de5b38 |
| Tile clock skew / mean insertion, sign-off | 80 ps / 350 ps | 48.5 ps / 261.9 ps | R11, 3de5b38 |
| Tile static IR drop | at most 0.8% | 0.24% | R11, 3de5b38 |
| Tile cells (synthesized) | at most 56,000 (plan 28,000) | 42,120 | R09, 0eb08b6 |
| Tile starting utilization | 58% | 58.01% | R09, 0eb08b6 |
| Top flat starting utilization | 52% | 52.0% | R05, 24d2c8f |
| Tile channels | at most 12 um | 4.0 um | R05, 24d2c8f |
| SLVT share, tile / top (slvt-share) | at most 32% | 0.27% / 0.57% | R13, c8cf408 |
| Scan shift, tile and top (scan-shift-tile, scan-shift-top) | every chain flushes | pass, 4 and 36 chains | R13, c8cf408 |
| Four-state reset, tile and top (four-state-tile, four-state-top) | no unknown control output | pass | 3de5b38 |
| Top full sign-off | SIGNOFF PASS | FAIL: slack, electrical, clocks, ir, lvs, macros (21 passed) | R13, c8cf408 |
| Top setup / hold slack, sign-off | at least 0 | +37.9 ps (SS) / -3.7 ps (FF, one endpoint) | R13, c8cf408 |
| Top static IR drop | at most 2.2% | 10.1% VDD, 13.8% VSS | R13, c8cf408 |
| Insertion, clk_core to any sink (flat-clock) | at most 595 ps | 691.2 ps | R13, c8cf408 |
| Skew across the block (flat-clock) | at most 100 ps | 241.1 ps | R13, c8cf408 |
| Top's share to the tile pins / tile insertion (flat-clock) | 245 ps / 350 ps | 349 to 363 ps / 315 to 317 ps | R13, c8cf408 |
| Stream port register window (flat-clock) | 550 to 595 ps | 468 to 643 ps | R13, c8cf408 |
| Flat timing (flat-timing) | met at SS, TT and FF | SS met (+46.7 / +28.2 ps); hold at m_axis_tvalid -75.3 ps (TT), -82.2 ps (FF) | R13, c8cf408 |
| Idle and half-rate power (power-ratios) | 15% / 60% of full load | 3.03% / 51.01% | R13, c8cf408 |

![Routed top](doc/images/fascia_attn_final.png)

*The routed top (run R12), M4 and M5 shown: SRAM banks at the west end, the stream logic
between them, eight tiles in two rows with the spine between. The spine, 13.7 um high,
is the crowded region of the routing.*

Closed: the specification and its review table (doc/), the reference model with its
tests and directed cases, the full-size RTL of both levels at COLUMNS = 16 and 8, the
self-checking testbench, coverage and mutants (in CI), the tile from RTL to GDS and its
views at SS, TT and FF with SIGNOFF PASS, the top from RTL to GDS with scan chains (three
clk_core chains and one pclk chain, every tile chain joined to its ports) and clock tree,
and the own checks for group latency, operand toggles, four-state reset, scan shift,
SLVT share and the idle and half-rate power ratios.

Open: the top's sign-off misses and the flat clock targets (signoff/pending). Their
causes are known from runs R12 and R13. The top was routed on the placed tile's abstract,
which gives the LVS shorts; the spine between the tile rows is too crowded, which gives
the slew misses and a clock balance that did not hold from the tree to routing; the feed
to the tile pins is longer than the top's share; and the SRAM clock buffers stand outside
the grid. The next pass builds the top on the routed tile's LEF, with a taller spine and
the clock balanced on routed parasitics. Four mutant survivors of the top's draw change
no behaviour at the ports and are listed in runs/R03_function.rst.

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
| `make tile-build top-build` | each level from RTL to GDS and views (tile) or GDS (top) |
| `make tile-signoff top-signoff` | the sign-off command on each level, in build/signoff/ |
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
