===========================
Fascia-ATTN Release Notes
===========================

1 Release 1.0.2
===============

Release 1.0.2 of Fascia-ATTN is commit 4f698d2 on main: the hardened block
fascia_attn, the epipolar attention engine of the depth NPU, on ASAP7 at 900 MHz, with
the same RTL (frozen at commit 0eb08b6), outline, limits and contents as releases 1.0
and 1.0.1 (section 8.1). Its release run is run R29 of the Fascia-ATTN Runs: one make
signoff from a clean checkout of that commit with an empty build folder, in 2 h 26 min
on 15 cores, then make handoff. Every database of both levels that the run built equals
byte for byte the one that views/ and runs/signoff.csv of that commit come from (the
tile of runs R24, R25 and R27, the top of run R28's build 4); the GDS and SPEF differ in
their date fields only. The checksums of the power run's activity files for the
release's netlists (scripts/handoff/activity.sha256), which make handoff needs, were
written by make handoff-activity-record after the run and are committed in cab1228,
which changes no build input.

2 Changes from release 1.0.1
============================

The flow changed as follows; the design, its function and its limits did not.

- The post-route ECO routes locally (TOP_FIX_ROUTE=local, run R28): it routes only the
  nets that its edits change and the kept nets that crowd them (signal nets with M1 or
  M2 metal over a new, resized or moved cell, and signal nets inside the guides of the
  changed nets with a non-default rule), in a scratch design that holds every other
  wire as fixed shapes, and splices the result back with a check that every other wire
  is unchanged. The clock wires are kept as before. In the release run the stage took
  1,137 s against 1,909 s in release 1.0.1's, and routed 2,789 nets, clean in 7 passes.
  TOP_FIX_ROUTE=signal routes every signal net again, as release 1.0.1 does.
- Since the stage keeps the wires on which the clock trim and the ECO pass balanced the
  shift paths, the top's worst hold slack is +6.8 ps (release 1.0.1: +1.9 ps in the
  shift mode). The freed nets take longer ways among the fixed wires: setup at SS drops
  from +51.1 to +46.1 ps in sign-off and from +9.5 to +4.0 ps in flat timing, and the
  worst signal slew rises from 290.4 to 316.9 ps (limit 320).

3 Closed
========

Both levels pass the sign-off command with --release in run R29: the tile with all 28
checks that apply and the top with all 30; signoff/pending is empty. The project's own
checks pass on the release's databases. The main figures, with release 1.0.1's in run
R29, section 3:

- Top: setup +46.1 ps at SS, hold +6.8 ps at FF, worst signal slew 316.9 ps at SS
  (limit 320), port skew 29.9 ps, clock pin slew 37.9 ps, static IR drop 1.20%,
  standard-cell area 3,398 um2, die 113,828 um2, wire 416,187 um, power 150.7 mW in the
  workload at SS, mutants 96.7% of the full draw and 90.0% of the control draw.
- Tile (unchanged from release 1.0.1): setup +29.6 ps at SS, hold +4.6 ps, clock skew
  48.6 ps, static IR drop 0.23%, die 9,702 um2, 42,120 cells after synthesis, mutants
  93.3% and 85.0%.
- Function and verification: row time 4,358 cycles at D = 255 (limit 4,400), group
  latency 31 cycles, no operand toggle on masked or invalid keys, line and branch
  coverage 100% at both levels.
- Own checks: flat timing at SS, TT and FF (setup +4.0 / +189.6 / +270.2 ps, hold +9.8 /
  +9.8 / +6.8 ps), flat clock (insertion 581.1 ps, limit 595; balance skew 79.4 / 49.6 /
  55.7 ps, limit 100; 294 stream port registers at 560.3 to 581.1 ps), SLVT share
  0.261% / 0.595% of cells, idle 3.05% and half rate 51.01% of full load, scan shift of
  the top's 36 chains and of the tile's 4 alone, four-state reset, final-equal.
- The release run in one window: 2 h 26 min (release 1.0.1: 3 h 2 min; limit 6 h).
- The post-route ECO keeps the wires of the nets that it does not change.

4 Open
======

The items below are open in release 1.0.2. None of them is a sign-off item.

- The flat setup margin at SS is thin, +4.0 ps (m_axis_tready into the collector's row
  count), and the worst signal slew 316.9 ps is 3.1 ps under its limit (net4982 into
  u_spine/g_pair[3].u_stage/mid_data[142]): the local route frees whole nets, and a
  freed net is routed again along its whole length among fixed wires. Freeing fewer
  nets, or keeping the unchanged parts of a freed net, is the next step (run R28,
  section 6). The top's hold margin is +6.8 ps at FF in sign-off and flat timing.
- The router's first two passes take 875 of the local route's 1,032 s, since the
  scratch region is 40% of the die.
- The SRAMs are the platform's fakeram_256x128 models with typical timing views only;
  the memory compiler's SRAMs must replace them, with their own views, before tape-out.
- Power is standard-cell power from zero-delay gate-level simulation of bench runs,
  without glitch power. No silicon figure exists.
- Sign-off's mutant tool proves the top's control mutant 96 (u_tile0.first_acc stuck at
  0) equivalent in some runs (R16, R25, R27, R29) and not in others (R18, R20); the
  bench check of the normalizer's gate catches it (run R23).
- The placement stages of both levels still call optimize_mirroring; they repeated in
  every run compared (runs R24, R27 and R29).
- The top's sign-off took 195 s longer than release 1.0.1's, in its drc check; why was
  not looked into.
- The lock check of sign-off is not applicable in a checkout that has no locked limits
  beside it, as the release run's clone had.
- The netlists, SPEF and GDS are not committed; make handoff writes them with their
  checksums (section 8.1).

5 Rebuilding
============

From a clean checkout of commit 4f698d2, with build/ empty (it may be a link to a
folder elsewhere; the release run used about 12 GB), the following commands rebuild
every result and the hand-off folder. The activity checksums of cab1228 must be in
scripts/handoff/ for make handoff, or make handoff-activity-record writes them.

::

   make signoff
   make handoff-activity-record
   make handoff

make signoff places the tile, then builds the tile's back end beside the top's
synthesis and placement, the tile's sign-off beside the top's back end, and the top's
sign-off beside the scan, flat, SLVT and power checks, then final-equal. Both sign-offs
run with --release, which runs every check, lets nothing stay open and compares the
main figures with runs/signoff.csv. build/release/steps.txt lists each step with its
result and time, and the target fails if any step failed. A run that stops part way is
resumed by make signoff in the same checkout, which redoes only the stages whose inputs
changed. After a change that moves the sign-off figures, the record is written first in
a run of its own (make top-signoff SIGNOFF_ARGS=--record) and committed, since a release
run only compares with it. The tools are those named in the README.

6 Hand-off
==========

make handoff builds build/handoff/fascia_attn (25 files, 325.6 MB in run R29): the top's
GDS with its tiles and the SRAM views, the LEF, the Liberty views at SS, TT and FF with
their late views, the netlist, the SDC of both modes, the SPEF at each corner, the
tile's views, the power report and the activity files, and a manifest with each file's
checksum and the commit that it was built from.

7 Release 1.0.1
===============

Release 1.0.1 is commit db41ba9; its release run is run R27. What follows is its notes
as released, with their sections renumbered under this one.

7.1 Contents
------------

Release 1.0.1 of Fascia-ATTN is commit db41ba9 on main: the hardened block
fascia_attn, the epipolar attention engine of the depth NPU, on ASAP7 at 900 MHz, with
the same RTL (frozen at commit 0eb08b6), outline, limits and contents as release 1.0
(section 8.1). Its release run is run R27 of the Fascia-ATTN Runs: one make signoff from
a clean checkout of that commit with an empty build folder, in 3 h 2 min on 15 cores,
then make handoff. Every database of both levels that the run built equals byte for
byte the one that views/ and runs/signoff.csv of that commit come from (runs R24 and
R25); the GDS and SPEF differ in their date fields only. The checksums of the power
run's activity files for the release's netlists (scripts/handoff/activity.sha256),
which make handoff needs, were written by make handoff-activity-record after the run
and are committed in bb387b1, which changes no build input.

7.2 Changes from release 1.0
----------------------------

The flow changed as follows; the design, its function and its limits did not.

- Tile-to-top hold: the tile's Liberty views carry the early clock-to-output arrival of
  each output and the early and late load of the clock pin, so that the top's own timing
  reads the tile-to-top hold paths within 0.2 to 0.4 ps of flat timing, the views on the
  pessimistic side (runs R22 and R25); release 1.0's views read them up to 24 ps
  optimistic, which its flow mended by naming one generated clock cell. No flow setting
  names a generated instance now.
- One ECO pass with its full route. The post-route ECO (make top-post-eco) balances the
  clock groups again on the routed wires in place of the second ECO pass.
- Every stage of both levels is redone only when the content of its inputs changes, with
  its thread count pinned; the top's synthesis and placement run beside the tile's back
  end, and the scan, flat, SLVT and power checks beside the top's sign-off. make signoff
  resumes after an interruption.
- The LEF views obstruct the whole die on every layer that the block uses, with
  openings around the pins only; on the pin layers the obstruction carries the layer's
  minimum width as its design-rule width (Fascia-ATTN Integration Notes, section 7.4).
- The post-route ECO routes the scan input port nets, whose loads lie 31 to 35 um from
  the pins, at double spacing (run R25).
- The tile's tree stage no longer mirrors cells after its repair, so that the tile
  repeats from its placed database (runs R24 and R27).
- A bench check of the normalizer's clock gate catches the top's control mutant 96
  outside sign-off (run R23).

7.3 Closed
----------

Both levels pass the sign-off command with --release in run R27: the tile with all 28
checks that apply and the top with all 30; signoff/pending is empty. The project's own
checks pass on the release's databases. The main figures, with release 1.0's in run R27,
section 3:

- Top: setup +51.1 ps at SS, hold +1.9 ps (shift mode, FF; +6.8 ps in the functional
  mode), worst signal slew 290.4 ps at SS (limit 320), port skew 33.2 ps, static IR drop
  1.20%, standard-cell area 3,398 um2, die 113,828 um2, power 150.7 mW in the workload at
  SS, mutants 96.7% of the full draw and 90.0% of the control draw.
- Tile: setup +29.6 ps at SS, hold +4.6 ps, clock skew 48.6 ps, static IR drop 0.23%,
  die 9,702 um2, 42,120 cells after synthesis, mutants 93.3% and 85.0%.
- Function and verification: row time 4,358 cycles at D = 255 (limit 4,400), group
  latency 31 cycles, no operand toggle on masked or invalid keys, line and branch
  coverage 100% at both levels.
- Own checks: flat timing at SS, TT and FF (setup +9.5 ps at SS, hold +8.4 / +8.4 /
  +6.8 ps), flat clock (insertion 589.7 ps, limit 595; balance skew 89.5 / 53.9 /
  54.0 ps, limit 100; 294 stream port registers at 559.6 to 589.7 ps), SLVT share 0.26% /
  0.59% of cells, idle 3.05% and half rate 51.01% of full load, scan shift of the top's
  36 chains and of the tile's 4 alone, four-state reset, final-equal.
- The release run in one window: 3 h 2 min, against about 8 hours for release 1.0.

7.4 Open
--------

The items below are open in release 1.0.1. None of them is a sign-off item.

- The post-route ECO routes every signal net again (1,909 s of the top's 5,139 s in
  run R27). After the release, a local route of only the changed nets and the kept nets
  that crowd them entered the flow (commit 7c03513) and became its default (commit
  ccd0c52, run R28, signed off with --record); no release run has been made with it.
- The top's hold margin is thin: +1.9 ps in sign-off (shift mode, FF), 4.9 ps less than
  release 1.0's, and +6.8 ps in flat timing at FF. Flat setup at SS is +9.5 ps (release
  1.0: +39.4 ps).
- The SRAMs are the platform's fakeram_256x128 models with typical timing views only;
  the memory compiler's SRAMs must replace them, with their own views, before tape-out.
- Power is standard-cell power from zero-delay gate-level simulation of bench runs,
  without glitch power. No silicon figure exists.
- Sign-off's mutant tool proves the top's control mutant 96 (u_tile0.first_acc stuck at
  0) equivalent in some runs (R16, R25, R27) and not in others (R18, R20); the bench
  check of the normalizer's gate catches it (run R23).
- The placement stages of both levels still call optimize_mirroring; they repeated in
  every run compared (runs R24 and R27).
- The lock check of sign-off is not applicable in a checkout that has no locked limits
  beside it, as the release run's clone had.
- The netlists, SPEF and GDS are not committed; make handoff writes them with their
  checksums (section 8.1).

7.5 Rebuilding
--------------

From a clean checkout of commit db41ba9, with build/ empty (it may be a link to a
folder elsewhere; the release run used about 12 GB), the following commands rebuild
every result and the hand-off folder. The activity checksums of bb387b1 must be in
scripts/handoff/ for make handoff, or make handoff-activity-record writes them.

::

   make signoff
   make handoff-activity-record
   make handoff

make signoff places the tile, then builds the tile's back end beside the top's
synthesis and placement, the tile's sign-off beside the top's back end, and the top's
sign-off beside the scan, flat, SLVT and power checks, then final-equal. Both sign-offs
run with --release, which runs every check, lets nothing stay open and compares the
main figures with runs/signoff.csv. build/release/steps.txt lists each step with its
result and time, and the target fails if any step failed. A run that stops part way is
resumed by make signoff in the same checkout, which redoes only the stages whose inputs
changed. After a change that moves the sign-off figures, the record is written first in
a run of its own (make top-signoff SIGNOFF_ARGS=--record) and committed, since a release
run only compares with it. The tools are those named in the README.

7.6 Hand-off
------------

make handoff builds build/handoff/fascia_attn (25 files, 317.1 MB in run R27): the top's
GDS with its tiles and the SRAM views, the LEF, the Liberty views at SS, TT and FF with
their late views, the netlist, the SDC of both modes, the SPEF at each corner, the
tile's views, the power report and the activity files, and a manifest with each file's
checksum and the commit that it was built from.

8 Release 1.0
=============

Release 1.0 is commit 67c7092; its release run is run R20. What follows is its notes
as released.

8.1 Contents
------------

Release 1.0 of Fascia-ATTN is the hardened block fascia_attn, the epipolar attention
engine of the depth NPU, on ASAP7 at 900 MHz: eight hardened tiles attn_tile (one query
lane each), eight 256x128 SRAMs, and the top's stream loader, broadcast feeder and
spine, result collector and APB registers. The release is commit 67c7092 on main, and
every result of it is rebuilt by make from that commit (section 8.4). The release run is
run R20 of the Fascia-ATTN Runs. The release contains the following parts.

- The specification, the interface, the integration notes and the design review (doc/).
- The bit-exact Python model with its tests and directed cases (model/, tests/).
- The RTL of both levels (rtl/), frozen at commit 0eb08b6, and the self-checking
  testbench (tb/).
- The constraints of both levels in the func and shift modes (constraints/).
- The flows of both levels from RTL to GDS (flow/): scan insertion, the top's clock
  tree, its two ECO passes, the clock trim, the metal ECO and the slew swap.
- The project's own checks (scripts/) and the sign-off configurations with the locked
  limits (signoff/).
- The LEF and Liberty views of the tile and the top at SS, TT and FF (views/), which the
  sign-off command's rebuilt check compares with the views that the run builds.
- The checksums of the three activity files behind the power figures
  (scripts/handoff/activity.sha256).
- The run records (runs/), with the release run R20 and runs/signoff.csv, the figures
  that sign-off compares each run with.

The hand-off folder (make handoff, build/handoff/fascia_attn) holds the top's GDS with
its tiles and the SRAM views, the LEF, the Liberty views at SS, TT and FF, the netlist,
the SDC of both modes, the SPEF at each corner, the tile's views, the power report and
the activity files, and a manifest with each file's checksum and the commit that it was
built from. The netlists (3.9 MB for the top and 9.8 MB for the tile), the SPEF and the
GDS are not committed; they come from the build, and the manifest gives their checksums.

8.2 Closed
----------

Both levels pass the sign-off command with --release in run R20, from a clean checkout:
the tile with all 28 checks that apply and the top with all 30, and signoff/pending is
empty. The release covers the following items of the requirements; the README's table
gives each figure with its run and commit.

- Function: the full-size RTL of both levels, bit-exact against the model in every bench
  run; row time 4,358 cycles at D = 255 (limit 4,400); group latency 31 cycles (limit
  44); no operand toggle on masked or invalid keys.
- Verification: line and branch coverage 100% at both levels; mutants caught 96.7% of
  the full draw and 85.0% of the control draw at the top, 93.3% and 85.0% at the tile;
  the RTL assertions in every bench run; gate-level simulation in sign-off.
- Timing: sign-off setup and hold met at SS, TT and FF in the func and shift modes at
  both levels (top: setup +71.2 ps at SS, hold +6.8 ps at FF); the project's flat
  timing of all eight tiles with the top, and its flat clock check (insertion, balance
  skew, stream port window), both pass at SS, TT and FF.
- Layout: DRC and LVS clean at both levels; static IR drop 0.24% in the tile and 1.21%
  in the top; the top's die of 113,828 um2 within the goal of 114,400 um2; SLVT share
  under 1% of cells at both levels.
- Test: 36 scan chains (four a tile, four of the top), each flushed through in a
  gate-level shift simulation; no unknown control output after reset in a four-state
  simulation.
- Power: idle 3.05% and half rate 51.02% of full load (limits 15% and 60%), standard
  cells at SS on the final netlists with extracted parasitics.
- Hand-off: views of both levels, integration notes, and the hand-off folder with its
  manifest.

8.3 Open
--------

The items listed below are open in release 1.0. None of them is a sign-off item.

- The SRAMs are the platform's fakeram_256x128 models, whose timing views are typical
  only, so sign-off calls every path that touches them an estimate, and their power is
  what their Liberty view states. The SRAMs of the NPU's memory compiler must replace
  them, with their own views, before tape-out.
- Power is standard-cell power from zero-delay gate-level simulation of bench runs, so
  glitch power is left out. No silicon figure exists.
- The top's control mutant 96 (u_tile0.first_acc stuck at 0) survives in run R20's
  release sign-off. It changes only when the normalizer's clock gate opens (8 openings
  fewer in 2,919 in the workload run, run R15), and the mutant tool proved it equivalent
  in some runs (R16) and not in others (R18, R20); why is not known. The control draw's
  85.0% holds with it as a survivor.
- The tile's clock tree stage did not repeat byte for byte in the clean-checkout trial
  run R19 (one cell 0.324 um apart), and did in runs R11 and R20; the cause is not known.
  A rebuild may therefore give a tile that differs from the released one in a few cells
  and must pass sign-off on its own.
- The release run R20 ran in parts, since the session that started it ended: make
  signoff built both levels to GDS, and the top's sign-off and the checks after it were
  run target by target in the same checkout. In between, the swap stage (make top-vt)
  was added to the flow for one slew miss and the flat hold misses (Fascia-ATTN Runs, run R20),
  and the top's final stages ran again from the metal ECO's database. A single
  uninterrupted make signoff of the released commit has not been run.
- The lock check of sign-off is not applicable in a checkout that has no locked limits
  beside it, as the release folder had; the lock comparison passed in the working
  repository on the same files.
- The LEF abstract leaves strips of about 2.2 um along the east and north edges of the
  die unobstructed (Fascia-ATTN Integration Notes, section 7.4).
- The top's flow carries the flat hold margin by hand: its own timing reads tile-to-top
  paths by the tile's Liberty view, which run R20 found 24 ps more optimistic than flat
  timing on one path, and the swap stage names the clock cell that mends it. A flow
  change that moves the conveyor's clock groups needs flat timing again.
- The flat hold margins are thin: +5.0, +4.6 and +2.8 ps at SS, TT and FF, on paths
  from tile 0's result registers into the collector's write register (run R20).
- The netlists, SPEF and GDS are not committed (section 8.1).

8.4 Rebuilding
--------------

From a clean checkout of commit 67c7092, with build/ empty, the following commands rebuild every
result. build/ may be a link to a folder elsewhere, which needs about 40 GB.

::

   make signoff
   make handoff

make signoff builds the tile, runs its sign-off beside the top's build, runs the top's
sign-off beside the scan checks, and then flat timing, flat clock, the SLVT share and
the power ratios. Both sign-offs run with --release, which runs every check, lets
nothing stay open, and compares the main figures with runs/signoff.csv.
build/release/steps.txt lists each step with its result and time; the target fails if
any step failed. The tools are those named in the README. By the step times of run R20,
the whole run takes about 8 hours on 15 cores: the tile's build about 1 h 45 min, the
top's about 4 h 20 min with the swap stage (the tile's sign-off, 14 minutes, runs beside
it), the top's sign-off about 65 minutes, and the power ratios and flat checks after it
about an hour.

The make signoff target cannot be resumed: its stages from the top's clock tree on run
again when it is started. A run that stops part way is continued target by target in
the same checkout and build folder (make top-signoff SIGNOFF_ARGS=--release, then make
power-ratios and make flat-timing flat-clock slvt-share), as run R20 was. After a
change that moves the sign-off figures, the record is written first in a run of its own
(make top-signoff SIGNOFF_ARGS=--record) and committed, since a release run only
compares with it.
