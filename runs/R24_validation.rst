==========================================================
R24 First builds of the 1.0.1 flow on a new machine
==========================================================

This run was meant to build both levels once with the flow of release 1.0.1 (one ECO
pass, tile views with early clock-to-output arcs, whole-die LEF obstructions, stamped
stages), sign the top off with --record and commit the top's views and figures, so that
the release run could follow from that commit. The machine had been replaced, so the
build folder was empty. Neither level reached that point; what the attempts found is
given below, with the changes it led to. Times are UTC on 2026-12-27.

1 First attempt: a make variable that reached the constraints
===============================================================

make signoff SIGNOFF_MODE=--record ran from a clean clone of commit 884c94b, started at
02:28. SIGNOFF_MODE was a new make variable that chose the sign-off's --record in place
of --release. make passes a command-line variable to the environment of every recipe,
and the constraints of both levels read an environment variable of that name to hold
scan_en at 0 for sign-off (constraints/attn_tile.func.sdc, section Mode). Every flow
stage therefore ran with scan_en held at 0. The tile's input buffering left scan_en
unbuffered (279 input buffers against 280 in the CI trial of the same commit, which
ran without the variable), and from there the layout took another course. The tile's
global routing failed at 03:15 with GRT-0232 after hold repair: 276 hold buffers, and 88
congested global-routing cells, all within x 0 to 12 um and y 110 to 120 um, the north-west
corner where the first broadcast pins lie (placed density there 81%); setup was -13.2 ps
on the root gate's enable after the repair.

Whether the shift paths' hold checks were timed under the constant was not examined
(hold repair at global routing did reach scan inputs). Commit 03e2c6e renames the
variable RELEASE_SIGNOFF, and the Makefile now stops with an
error when SIGNOFF_MODE is set on the command line or in the environment; make -n
signoff SIGNOFF_MODE=x was run and stopped with that error.

2 Second attempt: the tile repeats up to the tree, the top's first ECO route does not end
===========================================================================================

The release recipe's steps ran from a clean clone of commit 03e2c6e from 03:31
(script in the build folder, not committed), with one change to save time: the top's
back end started right after the top's placement, on copies of the committed tile
views (views/attn_tile, written from run R20's tile), instead of waiting for the tile's
routed views. Steps and times:

=============  ======  ========  ==========================================================
Step           Result  Time      Contents
=============  ======  ========  ==========================================================
rtl-checks     pass    316 s     latency-check, toggles-check, gate-check
tile-place     pass    862 s     synthesis to placement, placed views
top-place      pass    510 s     synthesis to placement
tile-build     pass    5,743 s   tree to GDS, views at SS, TT and FF (beside the top)
top-build      FAIL    6,312 s   stopped by hand during the first ECO pass's route
scan-checks    FAIL    388 s     tile scan shift and four-state reset passed; the top's
                                 netlist did not exist
=============  ======  ========  ==========================================================

Tile
----

Synthesis, placement, the tree and global routing gave run R09's figures: 42,120 cells
after synthesis; at placement 42,509 cells and setup +98.0 ps; at the tree 46,179
cells, 6 hold buffers and setup +10.8 ps; at global routing 214 hold buffers, 46,411
cells and setup -3.8 ps on one endpoint (the root gate's enable). The placed databases
of this run and of the CI trial (section 4) are equal byte for byte, for the tile and
for the top.

The final views were not equal to the committed ones. The LEF was; the Liberty files
differed at SS, TT and FF, for example the clock pin's capacitance (1.8793 against
1.8186 fF at SS) and clock-to-output values by about 2 ps (114.71 against 116.67 ps).

The tree stage was then run three times more from this run's placed database (4 runs in
all, 8 threads each). Two gave this run's database; one differed in one cell,
u_normalizer/_07402_, mirrored as MX in one and R180 in the other (optimize_mirroring
reported 14,127 and 14,128 mirrored cells), the cell that moved in run R19. Which of the
two run R20's tile had is not known, since its databases are not on this machine. With
optimize_mirroring taken out of the tree stage's repair script (flow/common/post_cts.tcl,
commit ba4cadc), four runs from the same database gave equal databases. This shows the
stage repeating in those four runs, not a cause inside the command. The placement
stages still run optimize_mirroring (ORFS's detailed placement and scan_stitch.tcl);
they repeated in every run compared here and in runs R09, R11 and R20.

Top
---

The top's synthesis, floorplan and placement are equal to those of the CI trial. The
tree took 2 minutes, global routing 6 and the trial route 17 (14 threads). At the tree
setup was +6.2 ps and hold -1.9 ps; at global routing +13.7 and -2.3 ps, both worst
paths from scan_en to the collector's recovery check.

The first ECO pass (eco.tcl) balanced 17 clock groups (17 delay buffers added in 14,
3 removed), found 1,948 hold endpoints and added
1,975 hold buffers, then routed every net. The router's violations after each pass
were:

  11,102; 1,647; 1,382; 530; 449; 387; 368; 307; 297; 278; 252; 242; 220; 215; 205; 196

Run R20's first pass, with the tile LEF of release 1.0, ended with none after 57
minutes. The 196 violations left after the sixteenth pass (report of pass 15: 196; by
layer M5 58, M6 70, M7 34, V6 34; by type 67 metal spacing, 63 shorts, 32 cut spacing,
30 end-of-line keep-out, 4 other) lie between y 120 and 145 um, in the spine between
the tile rows where the tiles' pins face each other; 187 of them involve pair_data nets
and 58 a tile instance's obstruction. The route was stopped at 05:39, since the top was
being built on views that the rebuilt tile no longer matched.

By kind, the 196 split into 58 M5 metal spacing violations between a top wire and a
tile's obstruction, every one on a tile's pin edge (y 122.34 um for the lower row, 139.86
um for the upper), and 138 among the top's own nets on M6, M7 and V6 (63 shorts, 30
end-of-line keep-out, 32 cut spacing, 13 other). One of the first: pair_data[578] on M5
into a pin of u_tile2, with a violation 0.024 um wide on each side of the wire, where
the obstruction's opening round the pin leaves one spacing of 0.024 um.

The tile LEF of release 1.0.1 obstructs M1 to M5 over the whole tile with an opening
round each pin, grown by the layer's spacing. Release 1.0's LEF (commit 67c7092) had one
rectangle a layer, 0.025 to 80.028 um by 0.517 to 120.42 um, which overlapped the pins
themselves, and the top routed into them clean. That the narrow openings cause the M5
violations is read from their places; that they also cause the top's own violations in
the spine, by crowding the pin approaches, is a suspicion. No route with the old LEF and
the new views was run on this machine.

3 Tile again without optimize_mirroring
=======================================

The tile was built again from the tree on, from commit ba4cadc in its own clone, with
the placed stages of the second attempt kept (their stamps hold, since post_cts.tcl is
an input of the tree stage and the stages after it only), from 05:48. The tree took
4 min 37 s, global routing 9 min 29 s and detailed routing 44 min 44 s at 8 threads
(violations after each pass: 15,396; 3,104; 2,737; 157; 9; 5; 5; 0); the whole
tile-build step took 3,946 s. The flow's figures: at the tree 46,179 cells, setup
+7.3 ps; at global routing 171 hold buffers, 46,354 cells, setup -3.7 ps on the root
gate's enable; final setup +28.9 ps at SS. Its views were copied to views/attn_tile
(the LEF equal to the committed one) and signed off with make release-tile-signoff
RELEASE_SIGNOFF=--record, which ran 1,387 s with 4 jobs.

4 CI trial
==========

.ci/run on a clean clone of commit 884c94b with an empty HOME, started at 02:28 beside
the first attempt at the lowest scheduling priority: 14 checks passed, none failed.
The later commits change the release recipe's variable, the Makefile's guard, the tree
stage's script (not run by CI) and documents.

5 Figures
=========

The tile's sign-off (section 3): SIGNOFF PASS, 27 checks passed, not applicable lock,
frozen, macros, antenna, levels, faults and record (13 figures written to
runs/signoff.csv). Its figures beside run R20's, and beside the second attempt's tile
(section 2, signed off with --release, which failed only the rebuilt check on the
Liberty files):

=========================  ==============  ==============  ==============
Figure (sign-off)          R20             R24, section 2  R24, section 3
=========================  ==============  ==============  ==============
setup slack, SS            +29.3 ps        +29.2 ps        +29.6 ps
hold slack, FF             +5.5 ps         +6.5 ps         +4.6 ps
clock skew                 48.5 ps         49.9 ps         48.6 ps
mean clock latency, SS     261.9 ps        262.0 ps        261.2 ps
port skew                  23.2 ps         25.1 ps         23.2 ps
power (workload)           12.31 mW        12.30 mW        12.29 mW
IR drop                    0.24%           0.24%           0.23%
placed cells               46,411          46,411          46,354
cell area                  5,908.3 um2     5,908.2 um2     5,902.2 um2
wire length                185,622 um      185,546 um      184,830 um
DRC, router violations     0, 0            0, 0            0, 0
=========================  ==============  ==============  ==============

The tile's hold margin at FF is 0.9 ps thinner than release 1.0's. The top's rows of
runs/signoff.csv and views/fascia_attn are still those of run R20.

The room beside the tile's pins was read from the rebuilt tile's routed DEF (section 3)
by scripts/analysis/pin_room.py, which stops on a file without a die area or pins: within
0.34 um of the pin edge, 5 of the
418 signal pins have another net's M5 wire on the next track (0.048 um from the pin's
centre line) and 54 two tracks away; within 1 um, 7 have one over the pin's own line and
48 on the next track. An opening of one free track each side of a pin would therefore
be true of 413 pins only, unless the tile keeps those tracks free itself.

6 Not checked
=============

- The top was not built on the rebuilt tile's views, and was neither finished nor
  signed off. The cause of the first ECO route's slow convergence was not shown.
- Whether optimize_mirroring always repeats without the tree stage's call was shown by
  four runs only; the cause inside the command was not found.
- R20's databases were not available, so this run's tile was compared with R20 by its
  flow figures and views only.
