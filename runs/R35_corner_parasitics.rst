=================================================================
R35 Hold at FF: the extraction read for each corner, two rounds
=================================================================

The top of run R34 failed sign-off on hold at FF alone. This run finds the cause in the
flow's sessions, mends it in every stage that has it, and lays the top out again from
the ECO pass on, with the RTL, tile and placement of run R34 unchanged.

1 Cause
=======

Sign-off read R34's final top at FF with 85 stream inputs into u_loader/write_data
failing hold (s_axis_tdata[22] the worst, -10.0 ps) and 9 scan paths into the
feeder's query entries (u_feeder/g_query[3].entry_data[1] SI the worst, -7.4 ps). Four
sessions of the flow on the same database and the flow's extraction read
s_axis_tdata[22] into write_data[22] as follows (scripts not committed):

==========================================  ===================  ===========  ========
Session                                     Capture clock at FF  Slack        SI path
==========================================  ===================  ===========  ========
slow and fast, read_spef once               334.0 ps             +10.0 ps     -6.6 ps
fast alone                                  360.2 ps             -1.7 ps      -7.4 ps
slow and fast, read_spef -corner for each   359.6 ps             -5.6 ps      n/a
sign-off (its own extraction)               360.2 ps             -10.0 ps     -7.4 ps
==========================================  ===================  ===========  ========

Read once without a corner, the extraction left the fast corner's clock wires short
(the wire into clkbuf_4_9_0_u_loader/capture_clk read 0.0 ps against 16.9 ps), so
every two-corner session of the flow, in which the ECO pass, the clock trim, the
post-route ECO and the threshold-voltage stage repair and judge, read hold at FF up to
26 ps too optimistic on clock paths. Register-to-register paths then read as in
sign-off: the fast-only session gives the nine scan paths exactly sign-off's slacks.
The remaining 4.4 ps on the stream inputs lie in the reference pin of their delays:
sign-off picks u_feeder/g_query[6].entry_data[77] CLK for FF (early arrival 296.3 ps),
the two-corner session u_feeder/g_query[3].entry_data[115] CLK, both at the mean arrival
of 321.1 ps; the post-route ECO's hold margin of 8 ps covers the difference.

A second fault showed in the same sessions once the stream ports' neighbour was loaded
in the threshold-voltage stage: its clock trim had made the collector's output gate
LVT, and the gate's enable then missed setup at SS by 10.3 ps with the neighbour model
(flat timing read 10.4 ps).

2 Changes
=========

- Every two-corner session of the top's flow (eco.tcl, clock_trim.tcl, fix.tcl,
  vt_swap.tcl and the timing report) reads each extraction once for each corner
  (flow/fascia_attn/corner_spef.tcl, commit 3d5801f).
- The clock trim of the threshold-voltage stage keeps a swap only if the worst setup
  and hold slacks, with the stream ports' neighbour, stay at or above the lower of their
  values before the trim and the post-route ECO's margins. The neighbour model is
  shared with the post-route ECO (flow/fascia_attn/eco_constraints.tcl). A dry run of
  the stage on R34's database refused 6 swaps, the output gate's among them.
- The post-route ECO runs a second round on the threshold-voltage stage's database
  with the first round's extraction (top-post-eco2, commit 72bb4bd), which writes the
  database that fill reads. In R34 the loader's control gate group read 560.4 ps on the
  ECO pass's route and 532.8 ps after the post-route ECO, and no later stage could add
  a buffer. An input port net that already has the double-spacing rule keeps its wire.

3 Layout
========

The stages from the ECO pass on ran at commit 72bb4bd on the build of run R34 (every
earlier stage up to date, so the tile, the top's synthesis, placement, tree and trial
route are R34's). Stage times and figures from the flow's logs (setup at SS
and hold at FF with the stream ports' neighbour, in the two-corner sessions):

====================  =========  ============================================================
Stage                 Time       Result
====================  =========  ============================================================
ECO pass              1,472 s    1,738 hold endpoints under the 10 ps margin at the trial
                                 route, 3,038 hold buffers; 4 delay buffers added, 21 removed
clock trim            47 s
post-route ECO, 1     3,467 s    16 delay buffers, 1,581 hold buffers for 579 endpoints;
                                 local route of 4,463 nets, 2 violations after 19 passes
                                 (1,616 s), the retry clean in 7 passes (1,650 s); routed:
                                 setup +9.4 ps, hold -10.0 ps
threshold voltage     52 s       5 clock cells changed, none refused; 3 slew drivers faster
post-route ECO, 2     1,225 s    no group outside its window, 57 hold buffers for 54
                                 endpoints; local route of 302 nets clean in 6 passes
                                 (475 s); routed: setup +9.7 ps, hold +5.5 ps
====================  =========  ============================================================

Fill, final, GDS and the three views followed (the LEF unchanged). The post-route ECO's
first round found the control gate group of the loader at 529.7 ps and gave it two
delay buffers; the second round found no group outside its window. On the final top
(late arrival at SS on the flow's extraction, a script over the flow's clock groups, not
committed) the port groups lie at 559.5 ps (the capture group) to 569.7 ps (the
control group), and every group at 540.8 to 573.2 ps. Item by item against run R34:

============================================  ================  =================
Figure                                        R34               R35
============================================  ================  =================
sign-off, --record                            FAIL (slack)      PASS, 30 checks
setup at SS, sign-off                         +20.5 ps          +41.6 ps
hold, sign-off (worst corner and mode)        -10.0 ps (FF)     +1.5 ps (FF, shift)
hold at FF, functional mode                   -10.0 ps          +2.3 ps
cell area                                     3,609 um2         3,611 um2
die area                                      113,828 um2       113,983 um2
worst signal slew at SS (limit 320 ps)        n/a               314.2 ps
IR drop VDD / VSS (limit 2.2%)                n/a               1.18% / 1.19%
port skew clk_core, FF (limit 55.6 ps)        n/a               13.1 ps
flat timing                                   FAIL              PASS
flat timing setup at SS                       -10.4 ps          +9.7 ps
flat timing hold at SS / TT / FF              n/a / n/a / -7.4  +15.1 / +14.5 / +5.5
flat clock insertion (limit 595 ps)           581.7 ps          581.6 ps
stream port registers (550 to 595 ps)         533.3 to 575.6    552.1 to 570.1
skew across the block at SS / TT / FF         n/a               62.4 / 47.0 / 63.1
power ratios idle / half rate                 3.05% / 51.01%    3.05% / 51.01%
============================================  ================  =================

The worst hold at FF in the functional mode is on the stream inputs again
(s_axis_tdata[53] into write_data[53], +2.3 ps), where the flow's session read
+8.6 ps; the 6.3 ps between them is the reference pin of section 1 and sign-off's own
extraction. The worst over both modes is scan_in[35] into u_regs/apb_prdata[26] SI in
shift mode (+1.5 ps at FF, +4.8 ps at TT). Both are thin.

4 Checks
========

The top's sign-off with --record (make release-top-signoff RELEASE_SIGNOFF=--record,
2,164 s) ended SIGNOFF PASS, 30 checks, not applicable frozen, antenna, faults and
record; the views and the top's rows of runs/signoff.csv are this run's (commit
98e9f04). Beside it: scan shift of the top passed (36 chains, 2,232 cycles, 5,268 scan
flops of the top), flat timing, flat clock and SLVT share passed (SLVT 0.691% of the
top's cells, 0.437% of its area), and power ratios passed (full load 113.3 mW of
standard cells). The four-state check of the top was up to date from run R34, since the
synthesized netlists did not change. make handoff-activity-record wrote the activity
checksums of these netlists. A second sign-off with --release, in a folder of its own
(build/signoff/fascia_attn.rel), ended SIGNOFF PASS, 31 checks, with every figure equal
to the committed record.

5 Hand-off
==========

make handoff wrote the hand-off folder (29 files, 343.1 MB). Its constraint check, run
for the first time on a signed-off top, failed in all six mode and corner sessions
(1,288 slack lines differed): the writing sessions read the flow's 6_final.odb, whose
names left 1,001 names of sign-off's extraction unfound at SS, and the check read the
SPEF with OpenSTA's divider switched to the SPEF's '|', which left 217,749 names
unfound against the Verilog netlist. The writer now reads the database that sign-off
exports and its own sessions read, the check reads the SPEF in the netlist's names, and
a session in which any SPEF name goes unfound fails (commit ee8728e). make
handoff-sdc-check then passed in all six sessions, and make handoff-sdc-selftest passed
(the copies with a moved port delay and without the case analysis of scan_en both
fail). On copies of the three SPEF files with one name changed, the check failed every
session with '10 SPEF names not found in the design'.

A CI trial on a clean clone of commit ee8728e with an empty HOME passed 15 of 15 steps;
the commits after it change documents and records only.
