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

![Placed top](doc/images/fascia_attn_place.png)

*The top after detailed placement (run R05): SRAM banks north and south of the spine's
west end, the loader, feeder and collector between them, eight tiles in two rows of four
(lower row R0, upper row mirrored) with the broadcast spine between. The placed tile is
in doc/images/attn_tile_place.png.*

## Status

The design is **not signed off** as a whole. The tile `attn_tile` passed the sign-off
command in full (SIGNOFF PASS, run R11). The top has been placed, scan-stitched, given
its clock tree and routed; its full sign-off run is open. The RTL is frozen at commit
0eb08b6 (specification, section 12); later RTL changes need a reason from a report, a
review or a failing test.

Targets against measured figures are listed below. Each figure names its run in
`runs/` and the commit it was made from.

| Target (specification) | Limit | Measured | Run, commit |
|---|---|---|---|
| Row time at D = 255 (bench_row_cycles) | at most 4,400 cycles | 4,358 | R11, 3de5b38 |
| Group latency (latency-check) | at most 44 cycles | 31 (COLUMNS 16), 32 (COLUMNS 8) | latency-check, 3de5b38 |
| Operand toggles on masked and invalid keys (toggles-check) | none | 0 on 64,325 masked slots each | toggles-check, 3de5b38 |
| Coverage, lines / branches | 90% / 90% | 98.4% / 96.6% | R11, 3de5b38 |
| Mutants caught, all / control | 85% / 70% | 93.3% / 80.0% | R11, 3de5b38 |
| Tile full sign-off | SIGNOFF PASS | PASS | R11, 3de5b38 |
| Tile setup / hold slack, sign-off | at least 0 | +29.3 ps (SS) / +5.5 ps (FF) | R11, 3de5b38 |
| Tile clock skew / mean insertion, sign-off | 80 ps / 350 ps | 48.5 ps / 261.9 ps | R11, 3de5b38 |
| Tile static IR drop | at most 0.8% | 0.24% | R11, 3de5b38 |
| Tile cells (synthesized) | at most 56,000 (plan 28,000) | 42,120 | R09, 0eb08b6 |
| Tile starting utilization | 58% | 58.01% | R09, 0eb08b6 |
| Top flat starting utilization | 52% | 52.0% | R05, 24d2c8f |
| Tile channels | at most 12 um | 4.0 um | R05, 24d2c8f |
| Tile scan shift (scan-shift-tile) | every chain flushes | pass, 4 chains | scan-shift-tile, 3de5b38 |
| Four-state reset, tile and top (four-state-tile, four-state-top) | no unknown control output | pass | four-state-*, 3de5b38 |
| Top clock tree: tile pins / top registers (late, SS) | 245 ps top share / 550 to 595 ps port window | 314 ps / 545 to 581 ps at CTS | R10, f221786 |
| Top full sign-off | SIGNOFF PASS | open | |
| Flat timing, flat insertion and skew, SLVT share, power ratios, top scan shift | see specification, section 13 | open | |

Closed: the specification and its review table (doc/), the reference model with its
tests and directed cases, the full-size RTL of both levels at COLUMNS = 16 and 8, the
self-checking testbench, coverage and mutants (in CI), the tile from RTL to GDS and its
views at SS, TT and FF with SIGNOFF PASS, the top's scan chains (three clk_core chains
and one pclk chain, every tile chain joined to its ports), the top's clock tree and
routing, and the own checks for group latency, operand toggles, four-state reset and
the tile's scan shift.

Open: the top's full sign-off run and the own checks that need its final netlist (flat
timing, flat insertion and skew, SLVT share, power ratios, the top's scan shift). The
feed to the tile clock pins takes about 314 ps against the top's share of 245 ps, so the
tiles' latest registers are expected beyond the 595 ps insertion limit (run R10). Four
mutant survivors of the top's draw change no behaviour at the ports and are listed in
runs/R03_function.rst. Open items stand in signoff/pending with their figures.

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
