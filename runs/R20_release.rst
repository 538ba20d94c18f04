==========================================
R20 Release run from a clean checkout
==========================================

The release run: make signoff SIGNOFF_ARGS=--record from a clean checkout of commit
4b783a7, with an empty build folder of its own, started at 12:13 UTC on 2026-12-26.
The target builds the tile, signs it off beside the top's build, signs off the top
beside the scan checks, and then runs flat timing, flat clock, the SLVT share and the
power ratios (Makefile, target signoff); build/release/steps.txt lists each step with
its time and result.

Part 1
======

The first part ran until the end of the session that started it. The steps and their
times, from build/release/steps.txt, are listed in the following table.

=============  ======  =========  ===================================================
Step           Result  Time       Contents
=============  ======  =========  ===================================================
rtl-checks     pass    252 s      latency-check, toggles-check
tile-build     pass    6,285 s    synthesis to GDS, views at SS, TT and FF
tile-signoff   PASS    824 s      signoff run signoff/attn_tile.toml, 27 checks passed
top-build      pass    14,850 s   synthesis to GDS, views at SS, TT and FF
=============  ======  =========  ===================================================

Tile
----

The tile repeats run R11 exactly. Synthesis, floorplan, placement, the clock tree,
global routing, detailed routing and the final database (6_final.odb) are equal byte
for byte to the databases of runs R09 and R11 from which the signed-off tile comes. The
GDS differs from R11's in 1,104 bytes, every one of them inside the date fields of its
library and structure header records (read by walking its records). The LEF and the Liberty views at SS, TT and FF are
equal byte for byte to the committed ones in views/attn_tile. Sign-off passed with the
figures of run R17: setup +29.3 ps at SS, hold +5.5 ps, die area 9,702 um2, 185,620 um
of wire, 42,120 cells after synthesis. Its rebuilt check passed on the four views.

In run R19 the tree stage had moved one cell, u_normalizer/_07402_, by 0.324 um; this
run did not. The tree stage therefore does not always repeat; which runs differ has not
been found. Run R19's tree ran while another flow run shared the machine, and this one
beside the light RTL checks only, but that is an observation, not a cause shown.

The lock check is not applicable in the release folder, since the locked limits are not
beside it; signoff lock in the working repository, on the same signoff/ files, passed
(0 of 2 locked files missing or changed).

Top
---

The top's synthesis, floorplan and placement are equal byte for byte to those of run
R18. From the clock tree on, the databases differ. The committed flow builds the tree's
two H-tree buffers as LVT (CLOCK_HTREE_BUFFER, commit bf118b7), whereas the tree of
runs R16 and R18 was built at 01:12 on 2026-12-26, before that commit, with RVT H-tree
buffers that the ECO passes then swapped to LVT. The tile pins' clock arrival at SS was
230.8 ps after the tree against R18's 244.2, and 229.5 ps after global routing against
278.4. Run R18's databases therefore cannot be rebuilt from any commit, and the release
is a layout of its own, signed off on its own.

The ECO stages ran as committed. The first pass found 1,758 hold endpoints on the trial
route and added 2,513 hold buffers and 25 delay buffers to the clock groups (14
removed); its route of 1,882 changed nets and every other net took 57 minutes and ended
with no violation.

The second pass found 661 hold endpoints and added 831 hold buffers, one delay buffer
(one removed) and no tree buffer resize; 612 nets changed, and the route took 53
minutes and ended with no violation. The trim ran as committed. The metal ECO stage
(make top-fix) split two clock leaves over the slew limit in its own view
(u_collector/g_conveyor[0].stage_clk, 61.3 ps, and the pclk leaf of the APB registers,
63.3 ps) and one signal net (u_collector/_3308_, 316.6 ps), and hold repair at the 8 ps
margin added 966 buffers on 139 endpoints. Its route of every signal net took 80
minutes and ended with no violation. The flow's figures at each step are listed in the
following table, in ps.

==========================  ==============  ===============
Flow figure                 Before the fix  Routed
==========================  ==============  ===============
setup WNS, SS               +39.3           +39.4
hold WNS, FF                -68.3           +7.0
stream input setup, SS      +39.3           +39.4
stream input hold, FF       +11.3           +11.1
stream output setup, SS     +205.6          +79.4
stream output hold, FF      -68.3           +7.0
==========================  ==============  ===============

The setup figure is 28.8 ps better than run R18's flow figure at the same point (+10.6),
and the hold figure 5.6 ps better (+1.4).

Status at the end of part 1
---------------------------

The top's build ended at 18:05 UTC with its GDS and its views; its LEF equals the
committed one byte for byte, and its Liberty views at SS, TT and FF differ from the
committed ones (run R18's), which sign-off's rebuilt check will judge. The session's end
came minutes after the top's sign-off and the scan checks had started. The top's
sign-off, the scan checks, flat timing and clock, the SLVT share and the power ratios
remain. The make signoff target cannot be started again to resume, since its stages
from the clock tree on run unconditionally; the rest is run target by target from the
same checkout and build folder (part 2).

Part 2
======

The second part ran in the same checkout and build folder, target by target, since make
signoff would have built the top again from its clock tree. The checkout was moved
forward to the commits listed in the following table. Of these, only a0a5760 and
779a5cc change a build input, and each adds a stage after the metal ECO, from whose
database this part restarted; views/ is read only by the rebuilt check and the
hand-off, and the rest are records, comments and the release recipe.

=======  =================================================================================
Commit   Change
=======  =================================================================================
c610602  views/fascia_attn: the top's Liberty views at SS, TT and FF from part 1's build
         (the tile pins' arrivals moved 2 to 4 ps from run R18's views, beyond the rebuilt
         check's 0.5 ps; the LEF was equal)
3d7e1ba  make signoff runs both sign-offs with --release
0e848da  --release alone in make signoff: the sign-off command refuses --record beside it
         ("CI and releases compare figures with the record; write it in a run of your own")
a0a5760  the swap stage make top-vt after the metal ECO, for the slew miss (below)
779a5cc  the swap stage also takes clk_delay_88_buffer to LVT, for the flat hold misses
         (below)
e544234  views/fascia_attn: the top's Liberty views after the clock cell swap
=======  =================================================================================

The steps and their times, from build/release/steps.txt, are listed in the following
table in the order in which they ended. The first start of part 2 was stopped after a
minute to add --release, and its second start ran the top's sign-off with --release and
--record together, which the sign-off command refused at once; both are left out. Steps
that a later change made void are marked as such.

=====================  ======  =========  ===================================================
Step                   Result  Time       Contents
=====================  ======  =========  ===================================================
scan-checks            pass    549 s      scan shift and four-state reset of both levels
tile-signoff           PASS    804 s      signoff run --release on the tile, 28 checks
top-signoff-record     FAIL    2,738 s    signoff run --record on the top: one slew miss
top-vt                 pass    719 s      slew swap, fill, final database, GDS and views
                                          (void: the second swap followed)
scan-checks-top        pass    639 s      scan shift and four-state reset of the top's
                                          final netlist after the slew swap
top-signoff            PASS    3,872 s    signoff run --release on the top, 30 checks
                                          (void: the second swap followed)
flat-checks            FAIL    1,837 s    flat timing: hold -1.0 ps at SS, -0.3 ps at TT;
                                          make then skipped flat clock and SLVT share
power-ratios           pass    3,226 s    the power ratios on the database of the slew swap
                                          (void: the second swap followed)
top-vt-2               pass    630 s      both swaps, fill, final database, GDS and views
flat-clock-slvt        pass    1,867 s    flat clock and SLVT share on the database of the
                                          slew swap (void: the second swap followed)
flat-timing-2          pass    1,832 s    flat timing at SS, TT and FF
power-ratios-2         pass    3,332 s    the power ratios
flat-clock-2           pass    1,775 s    flat clock at SS, TT and FF, SLVT share
top-signoff-2          PASS    4,314 s    signoff run --release on the top, 30 checks
=====================  ======  =========  ===================================================

Tile
----

The tile's release sign-off passed all 28 checks that apply (lock, frozen, macros,
antenna, levels and faults not applicable), its record check among them, with the
figures of part 1 and run R17: setup +29.3 ps at SS, hold +5.5 ps.

Top: the slew miss
------------------

The top's record run failed only its electrical check: one pin over the slew limit of
320 ps at SS, u_spine/g_pair[3].u_stage/mid_data[225] D at 320.6 ps (the same pin in
the func and shift modes). Every other check passed, with setup +72.8 ps and hold
+6.8 ps, and the run wrote the top's figures to runs/signoff.csv. The metal ECO's own
extraction after its route had shown the same pin at 320.62 ps, but the metal ECO
splits slow nets only before its route, by the extraction of the second ECO pass.

The new stage make top-vt (flow/fascia_attn/vt_swap.tcl) reads the metal ECO's routed
database with the extraction that the metal ECO wrote after it, and gives the driver of
every net whose sinks see more than 310 ps the next faster flavour of the same
footprint (RVT to LVT, LVT to SLVT; flops and clock gates excluded), so that no wire
changes. It then fills and writes the routed database as before. make top-fix now
writes its database as 5_2_fix.odb and calls make top-vt. In this run, the metal ECO's
database was copied to 5_2_fix.odb with its date kept, so that the stage ran on the
database that make top-fix writes, and the final, GDS and views stages ran after it.
The stage swapped one cell, place5130 from BUFx5 LVT to SLVT, on net5125: 320.6 ps
before, 311.2 ps after by the same extraction. The views written after it equalled
those of part 1 byte for byte, and the top's release sign-off then passed all 30 checks
that apply, with 311.2 ps as the worst slew at SS.

Top: the flat hold misses
-------------------------

Flat timing on that database failed hold at SS (-1.0 ps) and TT (-0.3 ps); FF passed
(+2.8 ps). The misses run from u_tile7's result registers (res_data[97], [98] and
[124]) into u_collector's conveyor stage 7, three of the five worst paths at SS. The
data path is the tile's inverter and output buffer and a top wire, with no top cell on
it. Sign-off, which times the tile by its Liberty view, reads the same path at
+23.3 ps at SS. The difference of 24 ps was not broken down; in the flat path the
launch clock runs 201 ps inside tile 7 (from its root clock gate to the register), and
flat timing derates that part as it derates the top's own tree.

The stage's clock is delayed by clk_delay_88_buffer, a BUFx2 RVT of 77.4 ps at SS that
the first ECO pass put ahead of the stage's clock gate. In a flat timing session on
the same netlists and parasitics, replace_cell of that buffer with its LVT flavour
gave the figures listed in the following table, in ps.

============================  =======  ========  =======  ========
Paths                         SS       SS, LVT   FF       FF, LVT
============================  =======  ========  =======  ========
hold into conveyor stage 7    -1.0     +14.5     +5.3     +12.5
hold out of it                +55.9    +55.9     +16.1    +16.1
setup into it                 +728.5   +715.2    +876.9   +870.7
============================  =======  ========  =======  ========

The swap stage therefore also takes the cells named in VT_CLOCK_CELLS to the next
faster flavour (a name missing from the database stops it), and config.mk names
clk_delay_88_buffer with the figures above. The stage ran again from the metal ECO's
database with both swaps (step top-vt-2), then fill, final database, GDS and views. The
LEF was equal; one Liberty arc moved beyond the rebuilt check's bounds, the
clock-to-output of scan_out[34] (14.7 ps at SS, 1.4%), since the top's chain on bit
34 ends in that stage. The views were committed (e544234) and the top's sign-off run
again.

Released figures
----------------

signoff run signoff/fascia_attn.toml --release on the final database (step
top-signoff-2, commit e544234) passed all 30 checks that apply (lock, frozen, antenna
and faults not applicable). Its rebuilt check passed on the committed views of
e544234, and its record check compared every main figure with runs/signoff.csv as the
failed record run had written it before the swaps: each lay within the bounds, and only
setup moved (+72.8 to +71.2 ps). That file is committed with this record. The figures
are listed in the following table with those of run R18.

===============================  ==============================  ==============================
Figure                           R18                             R20
===============================  ==============================  ==============================
setup, SS                        +45.3 ps                        +71.2 ps
hold, FF                         +3.1 ps                         +6.8 ps
worst signal slew, SS            below 320 ps                    311.2 ps
port skew, clk_core, worst       20.2 ps at TT                   24.0 ps at FF (22.0 at TT)
clock pin slew, TT               48.8 ps                         44.7 ps
static IR drop, VDD / VSS        1.21% / 1.17%                   1.21% (7.59 mV) / 1.17%
standard-cell area               3,407 um2                       3,444 um2
wire length                      413,000 um                      415,009 um
power, workload, SS              150.8 mW                        151.0 mW
mutants, all / control           96.7% / 85.0%                   96.7% / 85.0%
coverage, lines / branches       100% / 100%                     100% / 100%
===============================  ==============================  ==============================

The mutant check's survivors are 22 (u_spine.pending[2] inverted) in the full draw and
92, 94 and 96 in the control draw, which run R15 analysed: 22, 94 and 96 change only
power, and 92 is not observable at the ports. Mutant 96 (u_tile0.first_acc stuck at 0)
was not among the survivors that the failed record run's log listed (22, 92 and 94);
that run's report was emptied by the next run, so whether it was caught or proved
equivalent there is not known. Run R16 proved it equivalent and run R18 did not. Which
runs settle it, and why, has not been found.

The own checks on the final database are listed in the following table.

===================  ==========================================================================
Check                Result
===================  ==========================================================================
flat-timing          pass: setup +39.4 / +208.2 / +283.8 ps and hold +5.0 / +4.6 / +2.8 ps at
                     SS / TT / FF; stream input setup +39.4 ps at SS, stream output hold
                     +49.5 ps at FF
flat-clock           pass: insertion 592.0 ps at SS (limit 595); balance skew across the block
                     80.6 / 49.3 / 64.9 ps at SS / TT / FF (limit 100), within a tile 48.5 ps
                     at SS (limit 80); 294 stream port registers at 561.0 to 575.7 ps (window
                     550 to 595)
slvt-share           pass: 0.27% of the tile's cells and 0.57% of the top's
power-ratios         pass: idle 3.05% and half rate 51.02% of full load (113.7 mW of standard
                     cells at SS; SRAMs 20.4 mW apart)
scan-shift-top       pass on the final netlist of the slew swap: 36 chains, 2,192 shift cycles;
four-state-top       the clock cell swap changed no connection
===================  ==========================================================================

The flat hold margins are thin (+2.8 ps at FF, on tile 0's result registers into the
collector's write register). make handoff-activity-record wrote the checksums of the
three activity files and of the netlists that they were simulated on
(scripts/handoff/activity.sha256), and make handoff built the folder
build/handoff/fascia_attn (22 files, 318 MB).

Duration
--------

Part 1 took 5 h 52 min from the start of make signoff to the end of the top's build.
Part 2 took 4 h 45 min from 18:39 to 23:24 UTC, of which the final stages and the
sign-off after the second swap took 1 h 28 min (22:06 to 23:24) and every step before
them was repeated or made void by a later change. A single run of make signoff at the
released commit would take the tile's build, the top's build with the swap stage, the
top's sign-off and the checks after it: about 8 hours on this machine's 15 cores by
these step times.
