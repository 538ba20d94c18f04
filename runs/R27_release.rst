==================================================
R27 Release run 1.0.1, one make signoff
==================================================

The release run of release 1.0.1: make signoff (both sign-offs with --release) from a
clean clone of commit db41ba9 on main, with an empty build folder of its own, started
at 13:41:21 UTC on 2026-12-27 and run to its end without a break, then make
handoff-activity-record and make handoff in the same clone. The target builds the tile,
signs it off beside the top's back end, signs off the top beside the scan, flat, SLVT
and power checks, then runs final-equal (Makefile, target signoff).

Beside it ran trials of run R28 at the lowest priority (nice 19): a scratch route at 4
threads from 13:44 to 14:08 and three post-route ECO builds with their route at 8
threads from 14:14 to 15:36, during the tile's back end and the top's, and a short
build and a sign-off run without drc at 4 threads from 15:40 to 15:52. No trial ran
beside the top's sign-off. The step times are therefore an upper bound for a quiet
machine.

1 Steps
=======

The steps and their times, from build/release/steps.txt, are listed in the following
table in the order in which they ended, with those of run R20 where it had the step.

=============  ======  =========  =========  ===============================================
Step           Result  Time       R20        Contents
=============  ======  =========  =========  ===============================================
rtl-checks     pass    287 s      252 s      latency-check, toggles-check, gate-check
tile-place     pass    752 s      n/a        tile synthesis, floorplan, placement, views of
                                             the placed tile
top-place      pass    462 s      n/a        top synthesis, floorplan and placement on the
                                             placed tile's views, beside tile-build
tile-build     pass    3,304 s    6,285 s    tile clock tree to GDS, views at SS, TT, FF
tile-signoff   PASS    1,290 s    824 s      signoff run --release on the tile, 28 checks,
                                             beside top-build
top-build      pass    5,139 s    14,850 s   top clock tree to GDS, views at SS, TT, FF
scan-checks    pass    364 s      549 s      scan shift and four-state reset of both levels
flat-checks    pass    827 s      1,832 s    flat timing at SS, TT, FF, flat clock, SLVT share
power-ratios   pass    1,099 s    3,332 s    idle and half-rate power ratios
top-signoff    PASS    1,729 s    4,314 s    signoff run --release on the top, 30 checks
final-equal    pass    6 s        n/a        the flow's final netlists and SPEF against
                                             sign-off's export
=============  ======  =========  =========  ===============================================

The run ended at 16:43:31 UTC, 3 h 2 min 10 s after its start, on the path tile-place,
tile-build, top-build, top-signoff and final-equal (752 + 3,304 + 5,139 + 1,729 + 6 s).
R20 took 5 h 52 min to the end of the top's build alone and about 8 hours by its step
times for the whole; the limit of the release is 6 hours. make handoff-activity-record
and make handoff took 14 s after it.

The top's back end by stage, from its log (the tile's clock tree, route and final stage
took 228, 2,325 and 155 s):

============  =========  ==============================================================
Stage         Time       Contents
============  =========  ==============================================================
cts           79 s       clock tree (14 threads)
grt           315 s      global route
trial         762 s      one detailed route pass
eco1          1,798 s    ECO pass: clock balance, hold and slew repair, full route
trim          26 s       threshold voltage trim of late clock groups
post_eco      1,909 s    post-route ECO, every signal net routed again
vt, fill      43 s       flavour swap (no driver swapped), fill
final, gds    152 s      final database and GDS
views         93 s       LEF and Liberty views at TT, FF and SS
reports       190 s      reports after the tree, global route and final stage
============  =========  ==============================================================

2 Repeat
========

Every database of both levels equals byte for byte the one that the committed views
and figures come from (the tile of runs R24 and R25, the top of run R25's second build,
in the build folders of the machine that ran them): synthesis, floorplan, placement,
clock tree, global route, each route and ECO stage, the final database (6_final.odb),
the final netlist and SDC of each level, and the LEF and all six Liberty views of each
level. The SPEF of each level differs in its date line only. The GDS of each level has
the same records as R25's and differs only in the date fields of its library and
structure headers (record types BGNLIB and BGNSTR, read by walking its records: 137
records of the tile's GDS, 166 of the top's). The release is therefore the committed
layout, and both sign-offs compared it with the committed record and views.

3 Sign-off
==========

The tile passed all 28 checks that apply and the top all 30 (SIGNOFF PASS, --release),
the rebuilt check on the committed views and the record check on runs/signoff.csv among
them. Not applicable: lock, frozen, antenna and faults at both levels, macros and levels
at the tile. The lock check is not applicable in the clone, since the locked limits do
not lie beside it; signoff/ holds the same files as the working repository's. The
figures are listed in the following table with those of release 1.0 (run R20).

===============================  ============================  ============================
Figure                           R20 (release 1.0)             R27 (release 1.0.1)
===============================  ============================  ============================
top setup, SS                    +71.2 ps                      +51.1 ps
top hold, worst                  +6.8 ps (FF)                  +1.9 ps (shift mode, FF);
                                                               func mode +6.8 ps at FF
top worst signal slew, SS        311.2 ps                      290.4 ps
top port skew                    24.0 ps                       33.2 ps
top clock pin slew               44.7 ps                       38.1 ps
top static IR drop               1.21%                         1.20% (7.58 mV)
top standard-cell area           3,444 um2                     3,398 um2
top wire length                  415,009 um                    415,016 um
top power, workload, SS          151.0 mW                      150.7 mW
top mutants, all / control       96.7% / 85.0%                 96.7% / 90.0%
tile setup / hold                +29.3 / +5.5 ps               +29.6 / +4.6 ps
tile clock skew                  48.5 ps                       48.6 ps
tile static IR drop              0.24%                         0.23%
tile die area                    9,702 um2                     9,702 um2
row time at D = 255              4,358 cycles                  4,358 cycles
===============================  ============================  ============================

The top's mutant survivors are 22 (u_spine.pending[2] inverted) in the full draw and 92
and 94 in the control draw, analysed in run R15. Mutant 96 (u_tile0.first_acc stuck at
0) was proved equivalent by the mutant tool in this run, as in run R25; the bench check
of the normalizer's clock gate (run R23, gate-check in rtl-checks) catches it outside
sign-off.

4 Own checks
============

===================  ==========================================================================
Check                Result
===================  ==========================================================================
flat-timing          pass: setup +9.5 / +196.8 / +277.0 ps and hold +8.4 / +8.4 / +6.8 ps at SS
                     / TT / FF; stream input setup +9.5 ps at SS, stream output hold +59.7 ps
                     at FF
flat-clock           pass: insertion 589.7 ps at SS (limit 595); balance skew across the block
                     89.5 / 53.9 / 54.0 ps at SS / TT / FF (limit 100); 294 stream port
                     registers at 559.6 to 589.7 ps (window 550 to 595)
slvt-share           pass: 0.26% of the tile's cells and 0.59% of the top's
power-ratios         pass: idle 3.05% and half rate 51.01% of full load
scan-shift           pass: 4 chains of the tile in 1,429 shift cycles, 36 of the top in 2,192
four-state           pass: control outputs known from cycle 164 at both levels
latency, toggles,    pass
gate-check
final-equal          pass at both levels
===================  ==========================================================================

The flat margins are thin: setup +9.5 ps at SS (m_axis_tready into the collector's row
count), hold +6.8 ps at FF.

5 Hand-off
==========

make handoff first stopped, as it must: scripts/handoff/activity.sha256 held the
checksums of release 1.0's netlists, and the release's top netlist differs. make
handoff-activity-record then wrote the checksums of the power run's three activity
files and of the netlists that they were simulated on, and make handoff built
build/handoff/fascia_attn: 25 files, 317.1 MB, its manifest naming commit db41ba9 with
one changed file in the clone (that checksum file). The new checksum file is committed
with this record.

6 Open
======

- The post-route ECO of the release routes every signal net again (1,909 s of the top's
  5,139 s). A local route entered the flow after this run and became its default at
  commit ccd0c52 (run R28); no release run has been made with it.
- The top's hold margin is thin: +1.9 ps in sign-off (shift mode, FF), +6.8 ps flat.
