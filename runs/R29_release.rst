==================================================
R29 Release run 1.0.2, one make signoff
==================================================

The release run of release 1.0.2: make signoff (both sign-offs with --release) from a
clean clone of commit 4f698d2 on main, with an empty build folder of its own, started
at 18:32:28 UTC on 2026-12-27 and run to its end without a break, then make
handoff-activity-record and make handoff in the same clone. Release 1.0.2 differs from
release 1.0.1 (commit db41ba9, run R27) by the post-route ECO's local route, the flow's
default since commit ccd0c52 (run R28): the stage routes only the changed nets and the
kept nets that crowd them, and keeps every other wire.

Nothing else ran on the machine during the run but, during the top's sign-off, the
byte comparisons of section 2 (cmp and a one-thread walk of the GDS records, a few
minutes). The step times are those of a quiet machine, and R27's, with trials beside it
at the lowest priority, are an upper bound.

1 Steps
=======

The steps and their times, from build/release/steps.txt, are listed in the following
table in the order in which they ended, with those of run R27.

=============  ======  =========  =========  ===============================================
Step           Result  Time       R27        Contents
=============  ======  =========  =========  ===============================================
rtl-checks     pass    241 s      287 s      latency-check, toggles-check, gate-check
tile-place     pass    593 s      752 s      tile synthesis, floorplan, placement, views of
                                             the placed tile
top-place      pass    296 s      462 s      top synthesis, floorplan and placement on the
                                             placed tile's views, beside tile-build
tile-build     pass    2,547 s    3,304 s    tile clock tree to GDS, views at SS, TT, FF
tile-signoff   PASS    999 s      1,290 s    signoff run --release on the tile, 28 checks,
                                             beside top-build
top-build      pass    3,673 s    5,139 s    top clock tree to GDS, views at SS, TT, FF
scan-checks    pass    341 s      364 s      scan shift and four-state reset of both levels
flat-checks    pass    844 s      827 s      flat timing at SS, TT, FF, flat clock, SLVT share
power-ratios   pass    1,164 s    1,099 s    idle and half-rate power ratios
top-signoff    PASS    1,924 s    1,729 s    signoff run --release on the top, 30 checks
final-equal    pass    7 s        6 s        the flow's final netlists and SPEF against
                                             sign-off's export
=============  ======  =========  =========  ===============================================

The run ended at 20:58:12 UTC, 2 h 25 min 44 s after its start (R27: 3 h 2 min 10 s;
limit 6 hours), on the path tile-place, tile-build, top-build, top-signoff and
final-equal (593 + 2,547 + 3,673 + 1,924 + 7 s, with the 241 s of rtl-checks before
them). The top's sign-off took 195 s longer than R27's, in its drc check, the last to
end (1,917 s against 1,724 s); why was not looked into. make handoff-activity-record and make handoff took 15 s after it.

The top's back end by stage, from its log (the tile's clock tree, route and final stage
took 169, 1,811 and 151 s; R27: 228, 2,325 and 155 s):

============  =========  =========  ====================================================
Stage         Time       R27        Contents
============  =========  =========  ====================================================
cts           74 s       79 s       clock tree (14 threads)
grt           225 s      315 s      global route
trial         527 s      762 s      one detailed route pass
eco1          1,446 s    1,798 s    ECO pass: clock balance, hold and slew repair, full
                                    route
trim          27 s       26 s       threshold voltage trim of late clock groups
post_eco      1,137 s    1,909 s    post-route ECO: R29 routes the 2,789 changed and
                                    freed nets locally (route 1,032 s, 7 passes); R27
                                    routed every signal net again
vt, fill      41 s       43 s       flavour swap, fill
final, gds    147 s      152 s      final database and GDS
views         87 s       93 s       LEF and Liberty views at TT, FF and SS
reports       141 s      190 s      reports after the tree, global route and final stage
============  =========  =========  ====================================================

The local route's passes, from 5_2_fix_route.log, with run R28's build 4 (same scratch
design, same counts):

====  ==========  =========  ===============
Pass  Violations  Time       R28 build 4
====  ==========  =========  ===============
0     2,962       468 s      2,962, 453 s
1     360         875 s      360, 911 s
2     213         948 s      213, 996 s
3     48          1,005 s    48, 1,063 s
4     1           1,022 s    1, 1,080 s
5     2           1,028 s    2, 1,086 s
6     0           1,032 s    0, 1,090 s
====  ==========  =========  ===============

Times are from the route's start; the router's first two passes are 875 of its 1,032 s.

2 Repeat
========

The databases of the run were compared byte for byte (cmp) with those that the
committed views and figures come from: the tile with run R27's (release 1.0.1, whose
tile equals runs R24 and R25), the top with run R28's build 4 (commit 3b67ac3, from
which views/fascia_attn and the top's rows of runs/signoff.csv come), both in the build
folders of this machine. Every file of both levels' results is equal (95 files: each
stage's database from synthesis to 6_final.odb, the post-route ECO's edited and spliced
databases, its guides and changed-net list, the final netlist, DEF, SDC and LEF), and
every LEF and Liberty view of both levels equals the committed one in views/. The SPEF
of each level differs in its date line only. The GDS of each level (6_final.gds and
6_1_merged.gds) has the same records as the reference, walked record by record, and
differs only in the date fields of its library and structure headers (records BGNLIB
and BGNSTR: 137 records of the tile's, 166 of the top's); the walk fails on two streams
with different records (tried on the tile's against the top's). The local route at 8
threads therefore repeats, and release 1.0.2 is the committed layout.

3 Sign-off
==========

The tile passed all 28 checks that apply and the top all 30 (SIGNOFF PASS, --release),
the rebuilt check on the committed views and the record check on runs/signoff.csv among
them. Not applicable: lock, frozen, antenna and faults at both levels, macros and levels
at the tile; the lock check finds no locked limits beside the clone, and signoff/ holds
the same files as the working repository's. The figures are listed in the following
table with those of release 1.0.1.

===============================  ============================  ============================
Figure                           R27 (release 1.0.1)           R29 (release 1.0.2)
===============================  ============================  ============================
top setup, SS                    +51.1 ps                      +46.1 ps
top hold, worst                  +1.9 ps (shift mode, FF);     +6.8 ps (FF, both modes)
                                 func mode +6.8 ps at FF
top worst signal slew, SS        290.4 ps                      316.9 ps (u_spine/g_pair[3].
                                                               u_stage/mid_data[142] D)
top port skew                    33.2 ps                       29.9 ps (FF)
top clock pin slew               38.1 ps                       37.9 ps (TT)
top static IR drop               1.20% (7.58 mV)               1.20% (7.58 mV) VDD,
                                                               1.17% VSS
top standard-cell area           3,398 um2                     3,398 um2
top wire length                  415,016 um                    416,187 um
top power, workload, SS          150.7 mW                      150.7 mW
top mutants, all / control       96.7% / 90.0%                 96.7% / 90.0%
tile setup / hold                +29.6 / +4.6 ps               +29.6 / +4.6 ps
tile clock skew                  48.6 ps                       48.6 ps
tile static IR drop              0.23%                         0.23%
tile die area                    9,702 um2                     9,702 um2
row time at D = 255              4,358 cycles                  4,358 cycles
===============================  ============================  ============================

The top's worst setup path is m_axis_tready into u_collector/rows_count[9] at SS, its
worst hold path u_feeder/launch_qload[6] into the scan input of
u_spine/g_pair[2].u_stage/mid_data[181] at FF. The worst hold path at SS and TT runs
from tile 7's result into collector conveyor stage 7 (res_data[107]) and reads +9.4 and
+9.5 ps in sign-off, which reads the tile by its views, against +9.8 ps at both corners
in flat timing on the same path: the views stay on the pessimistic side, within 0.4 ps. The worst slew is net4982's
far load, 3.1 ps under the limit, after the flavour swap moved its driver to SLVT (run
R28, section 3). The top's mutant survivors are 22 (u_spine.pending[2] inverted) in the
full draw and 92 and 94 in the control draw, analysed in run R15; mutant 96
(u_tile0.first_acc stuck at 0) was proved equivalent by the mutant tool in this run, as
in runs R25 and R27, and the bench check of the normalizer's clock gate (gate-check in
rtl-checks) catches it outside sign-off.

4 Own checks
============

===================  ==========================================================================
Check                Result
===================  ==========================================================================
flat-timing          pass: setup +4.0 / +189.6 / +270.2 ps and hold +9.8 / +9.8 / +6.8 ps at SS
                     / TT / FF; stream input setup +4.0 ps at SS, stream output hold +55.2 ps
                     at FF
flat-clock           pass: insertion 581.1 ps at SS (limit 595); balance skew across the block
                     79.4 / 49.6 / 55.7 ps at SS / TT / FF (limit 100), within each tile
                     48.6 ps at SS (limit 80); 294 stream port registers at 560.3 to 581.1 ps
                     (mean 575.4; window 550 to 595)
slvt-share           pass: 0.261% of the tile's cells and 0.595% of the top's (133 of 22,335)
power-ratios         pass: idle 3.05% and half rate 51.01% of full load (113.4 mW of standard
                     cells)
scan-shift           pass: 4 chains of the tile in 1,429 shift cycles, 36 of the top in 2,192
four-state           pass: control outputs known from cycle 164 at both levels
latency, toggles,    pass: group latency 31 (COLUMNS 16) and 32 (COLUMNS 8); no operand toggle
gate-check           on masked slots; 12 gate runs of each COLUMNS passed
final-equal          pass at both levels
===================  ==========================================================================

The flat setup margin at SS is thin: +4.0 ps on m_axis_tready into the collector's row
count, 5.5 ps under release 1.0.1's, since the local route's freed nets take longer
ways among fixed wires (run R28, section 3).

5 Hand-off
==========

make handoff with the checksums of release 1.0.1 stopped, as it must: the top's final
netlist differs from the one recorded (the flavour swap of the local route's build swaps
another driver). make handoff-activity-record then wrote the checksums again; only the
top netlist's line changed, since the edits are those of release 1.0.1 and the three
activity files are equal to its. make handoff then built build/handoff/fascia_attn: 25
files, 325.6 MB, its manifest naming commit 4f698d2 with one changed file in the clone
(that checksum file). The new checksum file is committed with this record
(commit cab1228, no build input).

6 Open
======

- The local route's detours: flat setup +4.0 ps at SS, worst signal slew 316.9 ps
  (limit 320). The rule frees whole nets; freeing fewer nets, or keeping the unchanged
  parts of a freed net, is the next step (run R28, section 6).
- The router's first two passes are 875 of the route's 1,032 s, since the scratch region
  is 40% of the die.
