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

Release 1.0.2 is commit 4f698d2. Its release run R29 rebuilt both levels from RTL to GDS
in one make signoff from a clean checkout with an empty build folder, in 2 h 26 min on
15 cores (limit 6 h), and both levels pass the sign-off command in full with --release:
the tile `attn_tile` all 28 checks that apply, the top `fascia_attn` all 30. The
project's own checks (flat timing and flat clock of all eight tiles with the top, SLVT
share, scan shift, four-state reset, power ratios, group latency, operand toggles, the
normalizer gate, final-equal) pass on the release's databases, and every database of
the run equals byte for byte the one that views/ and runs/signoff.csv come from. The
RTL is frozen at commit 0eb08b6 (specification, section 12). The figures below are
those of run R29 at commit 4f698d2 unless a row names another run; the Fascia-ATTN
Release Notes (in doc/) list what 1.0.2 changes from release 1.0.1 (commit db41ba9, run
R27) and 1.0.1 from release 1.0 (commit 67c7092, run R20), what each holds and what is
open. The hand-off needs the activity checksums of commit cab1228, written after the
run by make handoff-activity-record.

Main differs from release 1.0.2 in its base layers, and is not released. It adds spare
cells to both levels (specification, section 14): 20 clusters of 22 cells on a 4 x 5
grid over the tile's core and nine clusters beside the top's units and stream ports,
each with inverters, buffers, NAND, NOR, AOI, OAI and XOR gates and two flops with an
asynchronous clear, inputs tied and outputs open. It mends three RTL defects, each with
a bench test that fails on the RTL of commit d4b319e and passes now (run R34):

- The result stream left an empty cycle after a stall of odd length, so a receiver
  ready two cycles in 33 halved the row rate. A one-word skid register behind the
  result SRAM now holds the word that arrives while the output register is held
  (specification, section 7).
- After one reset alone, a side of a clock-crossing handshake could take a request
  raised before that reset as new, so the status copies showed a snapshot older than
  the reset. The receiving side of each handshake now holds its acknowledge high in
  reset (specification, section 5.3).
- The assertions fired in shift mode. They are now off while scan_en is high and until
  the next reset (specification, section 12.2).

The flow balances the clock groups of the stream port registers into the
specification's 556 to 578 ps (section 9.1; it was 556 to 581 ps), and make handoff
writes each mode's constraints as standalone SDC files that any STA reads without the
sign-off installation (Fascia-ATTN Integration Notes, section 1).

Run R34 laid both levels out once with these changes, from an empty build folder
(runs/R34_mends.rst). The tile passes the sign-off command with --release, 29 checks
(setup +28.7 ps at SS, hold +2.2 ps), and views/attn_tile and the tile's rows of
runs/signoff.csv are R34's (commit e5213fd). R34's top failed sign-off on hold at FF,
since every two-corner session of the top's flow read the extraction once, which left
the fast corner's clock wires short, so the ECO pass and the post-route ECO repaired
hold against figures up to 26 ps too optimistic. Run R35 (runs/R35_corner_parasitics.rst)
laid the top out again from the ECO pass on, at commit 72bb4bd, with each extraction
read for every corner, a clock trim that keeps the worst slacks, and a second round of
the post-route ECO after the threshold-voltage stage. The top passes the sign-off
command with --record, 30 checks, and then with --release, 31 checks (setup +41.6 ps at
SS, hold +1.5 ps at FF), and views/fascia_attn and the top's rows of runs/signoff.csv are R35's (commit 98e9f04).
Every clock group of a stream port register lies in 556 to 578 ps (559.5 to 569.7 ps).
Every stage of both levels is up to date on this build at the current commit, so make
rebuilds it from committed files; the stages before the top's ECO pass were built in
run R34 and no full rebuild from an empty build folder has been made since. make
handoff writes the hand-off folder of R35 (29 files, 343.1 MB, manifest of commit
c1e1bf7). The top's rows of the table below name run R35 where it measured them; the
others are release 1.0.2's.

Release 1.2's metal-only ECO (the register change as patches, the patch search, the
ECO's flow variant, its sign-off configuration and the base-layer check below M1) was
built for the base before these mends. Its files stay in eco/, outside the build and
CI, and run at commit d4b319e (make eco-source, eco-build, release-eco-signoff,
base-layers there).

Release 1.0.2 changes the flow, not the design: the post-route ECO routes locally (run
R28). It routes only the nets that its edits change and the kept nets that crowd them,
in a scratch design that holds every other wire as fixed shapes, and splices the result
back with a check that every other wire is unchanged; the clock wires are kept. In R29
the stage took 1,137 s against 1,909 s in release 1.0.1's run. Keeping the wires on
which the clock trim balanced the shift paths raises the top's worst hold slack from
+1.9 to +6.8 ps; the freed nets' longer ways cost 5.0 ps of setup at SS in sign-off
(+46.1 ps left) and 5.5 ps in flat timing (+4.0 ps left), and bring one net to 316.9 ps
of slew (limit 320).
TOP_FIX_ROUTE=signal routes every signal net again, as release 1.0.1 does.

Release 1.0.1 changed the flow from release 1.0 as follows:

- The tile's Liberty views carry the early clock-to-output arrival of each output and the
  early and late load of the clock pin, so that the top's timing reads the tile-to-top
  hold paths within 0.2 to 0.4 ps of flat timing (runs R22 and R25; release 1.0's views
  were up to 24 ps optimistic). The late views are kept beside them for setup and
  hand-off. No flow setting names a generated instance.
- One ECO pass with its full route. The post-route ECO (make top-post-eco, formerly the
  metal ECO top-fix) balances the clock groups on the routed wires in place of the
  second pass and its full route.
- Every stage of both levels is redone only when the content of its inputs changes
  (flow/common/stage.py), with its thread count pinned, so that make signoff resumes
  after an interruption. The top's synthesis and placement run beside the tile's back
  end, and the scan, flat, SLVT and power checks beside the top's sign-off on the flow's
  final netlists and extraction, which make final-equal compares with sign-off's.
- The LEF views obstruct the whole die on every implant layer and every metal up to the
  highest used, with an opening around each pin only. On the pin layers the obstruction
  carries DESIGNRULEWIDTH, the layer's minimum width, so that a router spaces a wire on
  a pin from it as from minimum-width metal; the flow checks on each level's GDS that
  the metal beside its edge and pins is that narrow (flow/common/edge_width.py, run R25).
- The post-route ECO routes the input port nets whose loads lie more than 20 um from the
  pin (the scan inputs beside the SRAMs) at double spacing (run R25).
- A bench check of the normalizer's clock gate from the specification catches the top's
  control mutant 96, which the sign-off's mutant check cannot see (run R23).
- The tile's tree stage no longer mirrors cells after its repair (optimize_mirroring), so
  that the tile repeats from its placed database (runs R24 and R27).
- The power check replaces the hierarchy divider in the SPEF's names in both of the forms
  that OpenROAD writes (escaped and bare).
- make stops when a variable SIGNOFF_MODE is set, on the command line or in the
  environment: the constraints read it and would hold scan_en at 0 in every flow stage.

| Target (specification) | Limit | Measured | Run, commit |
|---|---|---|---|
| Row time at D = 255 (bench_row_cycles) | at most 4,400 cycles | 4,358 | R29, 4f698d2 |
| Group latency (latency-check) | at most 44 cycles | 31 (COLUMNS 16), 32 (COLUMNS 8) | R29, 4f698d2 |
| Operand toggles on masked and invalid keys (toggles-check) | none | 0 on 64,325 masked slots each | R29, 4f698d2 |
| Coverage, lines / branches | 90% / 90% | 100% / 100% (tile and top) | R29, 4f698d2 |
| Mutants caught, all / control | 85% / 70% | top 96.7% / 90.0%, tile 93.3% / 85.0% (survivors and their analysis: runs R15 and R29) | R29, 4f698d2 |
| Tile full sign-off, --release | SIGNOFF PASS | PASS, 28 checks | R29, 4f698d2 |
| Tile setup / hold slack, sign-off | at least 0 | +29.6 ps (SS) / +4.6 ps (FF) | R29, 4f698d2 |
| Tile clock skew / mean insertion, sign-off | 80 ps / 350 ps | 48.6 ps / 261.2 ps | R29, 4f698d2 |
| Tile static IR drop | at most 0.8% | 0.23% | R29, 4f698d2 |
| Tile die area (goal) | at most 9,750 um2 | 9,702 um2 | R29, 4f698d2 |
| Tile cells (synthesized) | at most 56,000 (plan 28,000) | 42,120 | R29, 4f698d2 |
| Tile starting utilization | 58% | 58.01% | R09, 0eb08b6 |
| Top flat starting utilization | 52% | 52.0% | R14, dc6e54c |
| Top die area (goal) | at most 114,400 um2 | 113,983 um2 | R35, 98e9f04 |
| Tile channels | at most 12 um | 4.0 um | R14, dc6e54c |
| SLVT share, tile / top (slvt-share) | at most 32% | 0.252% / 0.691% of cells (0.290% / 0.437% of area) | R35, 98e9f04 (tile of R34) |
| Scan shift, tile and top (scan-shift-tile, scan-shift-top) | every chain flushes | pass, 4 chains in 1,429 shift cycles (R29, 4f698d2) and 36 chains in 2,232 (R35, 98e9f04) | R29 and R35 |
| Four-state reset, tile and top (four-state-tile, four-state-top) | no unknown control output | pass, control outputs known from cycle 164 | R29, 4f698d2 |
| Top full sign-off | SIGNOFF PASS | PASS with --release, 31 checks (30 with --record) | R35, 98e9f04 |
| Top setup / hold slack, sign-off | at least 0 | +41.6 ps (SS) / +1.5 ps (FF, shift mode; +2.3 ps functional) | R35, 98e9f04 |
| Top static IR drop | at most 2.2% | 1.18% VDD (7.43 mV) / 1.19% VSS (7.50 mV) | R35, 98e9f04 |
| Top port skew / clock pin slew, sign-off | 55.6 ps / 60 ps | 13.1 ps (FF) / 44.1 ps at TT; worst signal slew 314.2 ps (limit 320) | R35, 98e9f04 |
| Insertion, clk_core to any sink (flat-clock) | at most 595 ps | 581.6 ps | R35, 98e9f04 |
| Balance skew across the block / within a tile (flat-clock) | 100 ps / 80 ps | 62.4 / 47.0 / 63.1 ps across the block at SS / TT / FF; 49.8 ps within a tile at SS | R35, 98e9f04 |
| Stream port register window (flat-clock) | 550 to 595 ps | 552.1 to 570.1 ps (mean 562.5), none outside | R35, 98e9f04 |
| Flat timing (flat-timing) | met at SS, TT and FF | setup +9.7 / +180.4 / +265.3 ps, hold +15.1 / +14.5 / +5.5 ps at SS / TT / FF; stream input setup +9.7 ps at SS, stream output hold +46.3 ps at FF | R35, 98e9f04 |
| Idle and half-rate power (power-ratios) | 15% / 60% of full load | 3.05% / 51.01% (full load 113.3 mW of standard cells) | R35, 98e9f04 |

![Routed top](doc/images/fascia_attn_final.png)

*The routed top (release run R29, commit 4f698d2), M4 and M5 shown: SRAM banks at the west end, the stream logic between
them, eight tiles in two rows with the spine of 17.3 um between them.*

![Routed top of run R35](doc/images/fascia_attn_final_r35.png)

*The routed top of run R35 (commit 72bb4bd), drawn by the flow's final report stage.*

![VSS drop](doc/images/fascia_attn_ir_vss_r29.png)

*The VSS drop of run R29 (7.37 mV, 1.17%; VDD 1.20%), drawn by make ir-map from the
sign-off run's voltage file. Tiles and SRAMs are single nodes of the analysis, painted
with their node's drop. Run R14's map (8.5%) is in the specification, section 8.4.*

![Clock arrivals](doc/images/fascia_attn_clock_groups_r29.png)

*Late clock arrivals at SS by sink group (run R29), drawn by make clock-histogram from
flat-clock's files. The lines mark the stream port window of 550 to 595 ps.*

![Tile spares](doc/images/attn_tile_spares.png)

*The placed tile of run R31 (third build, commit ce4aafe) with its 20 spare clusters in
yellow on the 4 x 5 grid, drawn by make spare-pictures.*

![Top spares](doc/images/fascia_attn_spares.png)

*The placed top of run R31 with its nine spare clusters in yellow: registers (bottom
left, between the SRAM columns), loader, feeder and ports by the west edge, collector
and the four spine pairs along the spine between the tile rows.*

Closed: the specification and its review tables (doc/, with the review of the changed
plan, DR-21 to DR-28), the reference model with its tests and directed cases, the
full-size RTL of both levels, the self-checking testbench with coverage and mutants (in
CI), both levels from RTL to GDS with SIGNOFF PASS under --release in one make signoff
from a clean checkout (run R29, release 1.0.2, 2 h 26 min), the top's scan chains, clock
tree, ECO pass, clock trim, post-route ECO with its local route, which keeps the wires of
the nets that it does not change, and threshold voltage swap stage, the LEF and
Liberty views of both levels at SS, TT and FF (views/), the top's power grid, the skew
definition (a balance figure read as sign-off reads clock skew, established on the tile
at 48.45 ps against sign-off's 48.45 ps), the idle and half-rate power figures with the
checksums of their activity files, the hand-off folder (make handoff), the Fascia-ATTN
Integration Notes, the Fascia-ATTN Release Notes, and the own checks for flat timing,
flat clock, group latency, operand toggles, the normalizer gate, four-state reset, scan
shift, SLVT share and the power ratios. Also closed: spare clusters in both levels (make spare-report,
make spare-pictures), the three RTL mends with their bench tests (run R34), the stream
port groups' window of 556 to 578 ps in the flow, the standalone hand-off constraints
with their check and its self-test, the review of the changed plan for the spares and
release 1.2 (DR-29 to DR-38) and for the mends (DR-39 to DR-49), and the tile with the
mends and spares signed off with --release (run R34).

Closed toward the top with the mends (run R35): the hold at FF (every two-corner flow
session reads each extraction for every corner, and the post-route ECO runs a second
round after the threshold-voltage stage), the loader's control gate group inside the
port groups' window (569.7 ps), the flat setup at SS into the collector's output gate
(the clock trim refuses swaps that lower the worst slacks), the top's sign-off with
--record and --release and its views, and the hand-off folder of R35 with its activity checksums,
whose standalone constraints pass make handoff-sdc-check in all six mode and corner
sessions and make handoff-sdc-selftest (the check's first run on a signed-off top
failed on the SPEF's names, and is mended; runs/R35_corner_parasitics.rst).

Open for the top with the mends: the release runs of 1.1 and 1.2, for which the spare clusters and the review DR-29 to
DR-38 stand. The top's hold margins are thin: +2.3 ps at FF on the stream inputs,
where the flow's two-corner session reads +8.6 ps, since sign-off and the flow pick the
reference pin of the port delays each in its own session and extract the wires each in
its own way, and +1.5 ps at FF on scan_in[35] in shift mode. The ECO pass now puts
3,038 hold buffers on 1,738 endpoints, and the post-route ECO's first round 1,581 more;
its local route took 1,616 s with 2 violations left and its retry 1,650 s. The
platform's own final report of the finish stage (6_report.log) still reads its SPEF
once, so its hold figures at FF are optimistic; no stage decides on it, and the flow's
own final report (6_final_timing.rpt) reads it for each corner. The Fascia-ATTN Integration
Notes give the insertion, stream timing and power figures of release 1.0.2 (run R29);
run R35's are in its record.

Open: the local route's detours. It frees whole nets, and a freed net is routed again
along its whole length among fixed wires, so in release 1.0.2 the flat setup margin at SS is +4.0 ps
(5.5 ps less than release 1.0.1's, on m_axis_tready into the collector's row count) and
one net reads 316.9 ps of slew (limit 320); freeing fewer nets, or keeping a freed net's
unchanged parts, is the next step. The router's first two passes take 875 of the local
route's 1,032 s, since its scratch region is 40% of the die. The SRAMs are the platform's fakeram_256x128 models with typical timing
views only; power leaves out glitches and no silicon figure exists. The sign-off's
mutant check counts the top's control mutant 96 as a survivor unless its tool proves it
equivalent, which it did in runs R16, R25, R27 and R29 and not in R18 or R20; the bench
check of the normalizer gate catches it outside sign-off (run R23). The placement
stages of both levels still call optimize_mirroring; they repeated in every run
compared (runs R24, R27 and R29). The top's sign-off took 195 s longer in R29 than in
R27, in its drc check, for a reason not looked into. The lock check is not applicable
in a clone that has no copy of the locked limits beside it, as the release runs' clones
had; a clone with the locked limits beside it runs the check, and it passed in a rebuild
of release 1.0.2 made so (tile 29 checks, top 31, 3 h 5 min on another machine of the
same kind, with every figure and all 14 views equal to R29's).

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
| `make top-eco top-trim top-post-eco top-vt top-post-eco2` | the top's ECO pass, clock trim, post-route ECO, threshold voltage swap stage and the post-route ECO's second round, each from the database of the step before; the post-route ECO routes only its changed nets and the nets they crowd (TOP_FIX_ROUTE=local, the default since run R28), or every signal net with TOP_FIX_ROUTE=signal |
| `make STAGE_MODE=status top-build` | which stages of a level would run, and why; every stage runs only when the content of its inputs changed |
| `make gate-check gate-selftest` | the normalizer clock gate check of every bench run, and its self-test on a stuck enable |
| `make final-equal` | the flow's final netlists and SPEF against sign-off's export, after both sign-offs |
| `make clock-histogram ir-map` | clock arrivals by sink group, and the drop map of one rail, from the last flat-clock and sign-off runs |
| `make handoff` | the hand-off folder build/handoff/fascia_attn with its manifest, its SDC files written standalone from each mode as sign-off sources it (build/handoff/fascia_attn.sdc) |
| `make handoff-sdc-check handoff-sdc-selftest` | the hand-off's SDC files read alone in sta on its netlist and SPEF, against the constraints and slacks of the sessions that wrote them, and the check on a copy with one port delay moved and one without its case analysis, each of which must fail |
| `make own-checks` | flat timing, flat clock, SLVT share, power ratios, latency, toggles, normalizer gate, scan shift, four-state reset |
| `make signoff` | the release run: the tile placed, then built beside the top's synthesis and placement, the tile's sign-off beside the top's back end, the top's sign-off beside the scan, flat, SLVT and power checks, then final-equal; both sign-offs with --release, which compares the figures with the committed runs/signoff.csv (RELEASE_SIGNOFF=--record writes the figures instead, after a flow change that moves them); each step's log and time in build/release/, and a rerun after an interruption redoes only what is out of date. make stops when a variable SIGNOFF_MODE is set, since the constraints read it and would hold scan_en at 0 in the flow |

| `make spare-report spare-pictures` | the spare cells of each level's final database by kind, with their shares, and the placed layouts with the spares marked (build/spares) |
| `make tile-gate-selftest` | the placed gate on a copy with one scan flop unclocked |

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
| eco/ | release 1.2's RTL and bench patches, the patch search, the ECO's flow, sign-off configuration and checks, outside the build and CI (they run at commit d4b319e) |
