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

Release 1.0 is commit 67c7092. Both levels pass the sign-off command in full with --release in
the release run R20, which rebuilt both levels from RTL to GDS from a clean checkout
with an empty build folder. The tile `attn_tile` passed all 28 checks that apply; its
layout repeats run R11 byte for byte up to the final database. The top `fascia_attn`
passed all 30; its layout comes from the committed flow: the clock tree with the LVT
H-tree, two ECO passes on extracted wires, the clock trim, the metal ECO (make top-fix)
and the threshold voltage swap stage (make top-vt) for the last slew and flat hold
misses. The project's own checks (flat timing and flat clock of all eight tiles with the
top, SLVT share, scan shift, four-state reset, power ratios, group latency, operand
toggles) pass on the released databases. signoff/pending is empty. The RTL is frozen at commit 0eb08b6
(specification, section 12). The figures below are those of run R20 at commit e544234,
unless a row names another run; the Fascia-ATTN Release 1.0 Notes (in doc/) list what 1.0 holds and
what is open.

| Target (specification) | Limit | Measured | Run, commit |
|---|---|---|---|
| Row time at D = 255 (bench_row_cycles) | at most 4,400 cycles | 4,358 | R20, e544234 |
| Group latency (latency-check) | at most 44 cycles | 31 (COLUMNS 16), 32 (COLUMNS 8) | R20, 4b783a7 |
| Operand toggles on masked and invalid keys (toggles-check) | none | 0 on 64,325 masked slots each | R20, 4b783a7 |
| Coverage, lines / branches | 90% / 90% | 100% / 100% (tile and top) | R20 |
| Mutants caught, all / control | 85% / 70% | top 96.7% / 85.0%, tile 93.3% / 85.0% (survivors and their analysis: runs R15 and R20) | R20 |
| Tile full sign-off, --release | SIGNOFF PASS | PASS, 28 checks | R20, 3d7e1ba |
| Tile setup / hold slack, sign-off | at least 0 | +29.3 ps (SS) / +5.5 ps (FF) | R20, 3d7e1ba |
| Tile clock skew / mean insertion, sign-off | 80 ps / 350 ps | 48.5 ps / 261.9 ps | R17, af9c630 (the same layout as R20's) |
| Tile static IR drop | at most 0.8% | 0.24% | R20, 3d7e1ba |
| Tile die area (goal) | at most 9,750 um2 | 9,702 um2 | R20, 3d7e1ba |
| Tile cells (synthesized) | at most 56,000 (plan 28,000) | 42,120 | R20, 3d7e1ba |
| Tile starting utilization | 58% | 58.01% | R09, 0eb08b6 |
| Top flat starting utilization | 52% | 52.0% | R14, dc6e54c |
| Top die area (goal) | at most 114,400 um2 | 113,828 um2 | R20, e544234 |
| Tile channels | at most 12 um | 4.0 um | R14, dc6e54c |
| SLVT share, tile / top (slvt-share) | at most 32% | 0.27% / 0.57% of cells (0.33% / 0.35% of area) | R20, e544234 |
| Scan shift, tile and top (scan-shift-tile, scan-shift-top) | every chain flushes | pass, 4 chains in 1,429 shift cycles and 36 chains in 2,192 | R20, 3d7e1ba |
| Four-state reset, tile and top (four-state-tile, four-state-top) | no unknown control output | pass, control outputs known from cycle 164 | R20, 3d7e1ba |
| Top full sign-off, --release | SIGNOFF PASS | PASS, 30 checks | R20, e544234 |
| Top setup / hold slack, sign-off | at least 0 | +71.2 ps (SS) / +6.8 ps (FF) | R20, e544234 |
| Top static IR drop | at most 2.2% | 1.21% VDD (7.6 mV) / 1.17% VSS | R20, e544234 |
| Top port skew / clock pin slew, sign-off | 55.6 ps / 60 ps | 24.0 ps (FF; 22.0 at TT) / 44.7 ps at TT; worst signal slew 311.2 ps (limit 320) | R20, e544234 |
| Insertion, clk_core to any sink (flat-clock) | at most 595 ps | 592.0 ps | R20, e544234 |
| Balance skew across the block / within a tile (flat-clock) | 100 ps / 80 ps | 80.6 / 49.3 / 64.9 ps across the block at SS / TT / FF; 48.5 ps within a tile at SS | R20, e544234 |
| Stream port register window (flat-clock) | 550 to 595 ps | 561.0 to 575.7 ps (mean 567.7), none outside | R20, e544234 |
| Flat timing (flat-timing) | met at SS, TT and FF | setup +39.4 / +208.2 / +283.8 ps, hold +5.0 / +4.6 / +2.8 ps at SS / TT / FF; stream input setup +39.4 ps at SS, stream output hold +49.5 ps at FF | R20, e544234 |
| Idle and half-rate power (power-ratios) | 15% / 60% of full load | 3.05% / 51.02% (full load 113.7 mW of standard cells) | R20, e544234 |

![Routed top](doc/images/fascia_attn_final.png)

*The routed top (run R20), M4 and M5 shown: SRAM banks at the west end, the stream logic
between them, eight tiles in two rows with the spine of 17.3 um between them.*

![VSS drop](doc/images/fascia_attn_ir_vss_r20.png)

*The VSS drop of run R20 (7.38 mV, 1.17%; VDD 1.21%), drawn by make ir-map from the
sign-off run's voltage file. Tiles and SRAMs are single nodes of the analysis, painted
with their node's drop. Run R14's map (8.5%) is in the specification, section 8.4.*

![Clock arrivals](doc/images/fascia_attn_clock_groups_r20.png)

*Late clock arrivals at SS by sink group (run R20), drawn by make clock-histogram from
flat-clock's files. The lines mark the stream port window of 550 to 595 ps.*

Closed: the specification and its review tables (doc/, with the review of the changed
plan, DR-21 to DR-28), the reference model with its tests and directed cases, the
full-size RTL of both levels, the self-checking testbench with coverage and mutants (in
CI), both levels from RTL to GDS with SIGNOFF PASS under --release from a clean checkout
(run R20), the top's scan chains, clock tree, ECO passes, clock trim, metal ECO and
threshold voltage swap stage, the LEF and Liberty views of both levels at SS, TT and FF
(views/, equal to the rebuilt ones), the top's power grid, the skew definition (a
balance figure read as sign-off reads clock skew, established on the tile at 48.45 ps
against sign-off's 48.45 ps), the idle and half-rate power figures on the released
databases with the checksums of their activity files, the hand-off folder (make
handoff), the Fascia-ATTN Integration Notes, the Fascia-ATTN Release 1.0
Notes, and the own checks for flat timing, flat clock, group latency,
operand toggles, four-state reset, scan shift, SLVT share and the power ratios.

Open (each with its reason in the Fascia-ATTN Release 1.0 Notes, section 3): the SRAMs are the
platform's fakeram_256x128 models with typical timing views only; power leaves out
glitches and no silicon figure exists; the top's control mutant 96 (first_acc stuck at
0 in tile 0, power only) survives in run R20, where the mutant tool did not prove it
equivalent as it did in run R16; the tile's clock tree stage did not repeat byte for byte
in run R19; run R20 ran in parts, with the swap stage added between them, so one
uninterrupted make signoff of the released commit has not been run; the lock check is
not applicable outside the working repository; the LEF leaves 2.2 um strips at the east
and north edges unobstructed; the flat hold margins are thin (+2.8 ps at FF).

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
| `make top-eco top-eco2 top-trim top-fix top-vt` | the top's ECO passes, clock trim, metal ECO and threshold voltage swap stage, each from the database of the step before |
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
