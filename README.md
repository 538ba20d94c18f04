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

Both levels pass the sign-off command in full. The tile `attn_tile` passed in run R17
(commit af9c630, on the layout of run R11). The top `fascia_attn` passed in run R18
(commit dc926ed): its routed database is the second ECO pass of run R16 built again,
with the threshold voltage trim of the clock and a metal ECO stage (make top-fix) that
splits the one long pclk leaf and the one long signal net, and repairs setup and hold
against the block's constraints and against the stream neighbour as flat timing models
it, then routes the signal nets again with the clock wires kept. The project's own
flat timing (SS, TT and FF), flat clock, SLVT share and top scan shift checks pass on
that database too. signoff/pending is empty. The RTL is frozen at commit 0eb08b6
(specification, section 12); later RTL changes need a reason from a report, a review or
a failing test. The figures below name their run and commit.

| Target (specification) | Limit | Measured | Run, commit |
|---|---|---|---|
| Row time at D = 255 (bench_row_cycles) | at most 4,400 cycles | 4,358 | R18, dc926ed |
| Group latency (latency-check) | at most 44 cycles | 31 (COLUMNS 16), 32 (COLUMNS 8) | latency-check, 3de5b38 |
| Operand toggles on masked and invalid keys (toggles-check) | none | 0 on 64,325 masked slots each | toggles-check, 3de5b38 |
| Coverage, lines / branches | 90% / 90% | 100% / 100% (tile and top) | R17, af9c630; R18, dc926ed |
| Mutants caught, all / control | 85% / 70% | top 96.7% / 85.0% (R18; the control survivor first_acc stuck at 0 was proved equivalent in R16, 90.0%, and not in R18), tile 93.3% / 85.0% | R18, dc926ed; R17, af9c630 |
| Tile full sign-off | SIGNOFF PASS | PASS | R17, af9c630 |
| Tile setup / hold slack, sign-off | at least 0 | +29.3 ps (SS) / +5.5 ps (FF) | R17, af9c630 |
| Tile clock skew / mean insertion, sign-off | 80 ps / 350 ps | 48.5 ps / 261.9 ps | R17, af9c630 |
| Tile static IR drop | at most 0.8% | 0.24% | R17, af9c630 |
| Tile die area (goal) | at most 9,750 um2 | 9,702 um2 | R17, af9c630 |
| Tile cells (synthesized) | at most 56,000 (plan 28,000) | 42,120 | R09, 0eb08b6 |
| Tile starting utilization | 58% | 58.01% | R09, 0eb08b6 |
| Top flat starting utilization | 52% | 52.0% | R14, dc6e54c |
| Top die area (goal) | at most 114,400 um2 | 113,828 um2 | R18, dc926ed |
| Tile channels | at most 12 um | 4.0 um | R14, dc6e54c |
| SLVT share, tile / top (slvt-share) | at most 32% | 0.27% / 0.60% of cells (0.33% / 0.35% of area) | R17, af9c630; R18, dc926ed |
| Scan shift, tile and top (scan-shift-tile, scan-shift-top) | every chain flushes | pass, 4 chains (R13) and 36 chains (R18) | R13, c8cf408; R18, dc926ed |
| Four-state reset, tile and top (four-state-tile, four-state-top) | no unknown control output | pass | 3de5b38 |
| Top full sign-off | SIGNOFF PASS | PASS, 29 checks passed | R18, dc926ed |
| Top setup / hold slack, sign-off | at least 0 | +45.3 ps (SS) / +3.1 ps (FF) | R18, dc926ed |
| Top static IR drop | at most 2.2% | 1.21% VDD (7.6 mV) / 1.17% VSS | R18, dc926ed |
| Top port skew / clock pin slew at TT, sign-off | 55.6 ps / 60 ps | 20.2 ps / 48.8 ps | R18, dc926ed |
| Insertion, clk_core to any sink (flat-clock) | at most 595 ps | 593.6 ps | R18, dc926ed |
| Balance skew across the block / within a tile (flat-clock) | 100 ps / 80 ps | 54.3 / 59.0 / 81.2 ps across the block at SS / TT / FF; 48.5 ps within a tile at SS | R18, dc926ed |
| Stream port register window (flat-clock) | 550 to 595 ps | 554.4 to 579.3 ps, none outside | R18, dc926ed |
| Flat timing (flat-timing) | met at SS, TT and FF | setup +10.6 / +170.2 / +247.8 ps, hold +20.8 / +13.8 / +3.1 ps at SS / TT / FF; stream output hold +26.3 ps at FF | R18, dc926ed |
| Idle and half-rate power (power-ratios) | 15% / 60% of full load | 3.05% / 51.02% (full load 113.5 mW of standard cells) | R18, dc926ed |

![Routed top](doc/images/fascia_attn_final.png)

*The routed top (run R18), M4 and M5 shown: SRAM banks at the west end, the stream logic
between them, eight tiles in two rows with the spine of 17.3 um between them.*

![VSS drop](doc/images/fascia_attn_ir_vss_r18.png)

*The VSS drop of run R18 (7.4 mV, 1.17%; VDD 1.21%), drawn by make ir-map from the
sign-off run's voltage file. Tiles and SRAMs are single nodes of the analysis, painted
with their node's drop. Run R14's map (8.5%) is in the specification, section 8.4.*

![Clock arrivals](doc/images/fascia_attn_clock_groups_r18.png)

*Late clock arrivals at SS by sink group (run R18), drawn by make clock-histogram from
flat-clock's files. The lines mark the stream port window of 550 to 595 ps.*

Closed: the specification and its review tables (doc/, with the review of the changed
plan, DR-21 to DR-28), the reference model with its tests and directed cases, the
full-size RTL of both levels, the self-checking testbench with coverage and mutants (in
CI), both levels from RTL to GDS with SIGNOFF PASS (tile R17, top R18), the top's scan
chains, clock tree, ECO passes, clock trim and metal ECO, the LEF and Liberty views of
both levels at SS, TT and FF (make tile-views-final, make top-views), the top's power
grid, the skew definition (a balance figure read as sign-off reads clock skew,
established on the tile at 48.45 ps against sign-off's 48.45 ps), the hand-off folder
(make handoff, with the activity checksums of run R18), the integration notes
(doc/integration.rst), and the own checks for flat timing, flat clock, group latency, operand
toggles, four-state reset, scan shift, SLVT share and the idle and half-rate power
ratios.

Open: the release 1.0 run R20 (make signoff from a clean checkout of commit 4b783a7,
started 2026-12-26) is part way, stopped by the end of the session that started it.
Its tile repeats the signed-off tile (run R11) byte for byte up to the final database,
its LEF and Liberty views equal the committed ones, and its sign-off passed with run
R17's figures (27 checks). Its top repeats run R18 through placement and differs from
the clock tree on, since run R18's tree predates the LVT H-tree buffers of the committed
flow; the top was built to GDS with its views (4 h 8 min). The top's sign-off, the own
checks, the power figures on the released databases, the hand-off folder and
the release notes remain, and the figures in the table above are those of runs R17 and
R18 until then. The top's control mutant first_acc stuck at 0 in tile 0 survives in run
R18, where the mutant tool did not prove it equivalent as it did in run R16.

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
| `make top-eco top-eco2 top-trim top-fix` | the top's ECO passes, clock trim and metal ECO, each from the database of the step before |
| `make clock-histogram ir-map` | clock arrivals by sink group, and the drop map of one rail, from the last flat-clock and sign-off runs |
| `make handoff` | the hand-off folder build/handoff/fascia_attn with its manifest |
| `make own-checks` | flat timing, flat clock, SLVT share, power ratios, latency, toggles, scan shift, four-state reset |
| `make signoff` | the release run: the tile built, then its sign-off beside the top's build, the top's sign-off beside the scan checks, then flat timing, flat clock, SLVT share and power; both sign-offs with --release, which compares the figures with the committed runs/signoff.csv; each step's log and time in build/release/ |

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
| views/ | LEF and Liberty views of both levels at SS, TT and FF, compared with the built ones by sign-off's rebuilt check |
| runs/ | run table and records |
