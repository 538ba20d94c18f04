==================================================
R28 Local route of the post-route ECO in the flow
==================================================

Run R26 routed the post-route ECO's changed nets in a scratch design that held every
other wire as fixed shapes, outside the flow, and needed four rounds in which the kept
nets to free were picked by hand. This run puts the method into the flow as a choice of
the post-route ECO stage (make top-post-eco TOP_FIX_ROUTE=local) with a rule that picks
the nets to free in one pass, and builds it three times on run R25's second build
(commit bd47a0a, the committed top). Builds 1 to 3 ran with the full reroute still the
default; build 4 signed off the method with --record, and the local route then became
the flow's default (section 5).

Every build ran from R25's trimmed database (5_2_trim.odb, equal byte for byte to the
one behind the committed top) in a checkout of its own, at the lowest priority, beside
the release run R27, whose top back end held 14 threads (load 12 to 22 on 15 cores).
Elapsed times are therefore long against a quiet machine.

1 The stage
===========

With TOP_FIX_ROUTE=local the stage runs five commands (flow/fascia_attn/flow.mk):

1. fix.tcl makes the edits as before (clock and signal slew splits, clock groups, setup
   and hold repair, the port nets' double spacing) and, with FIX_REROUTE=local, writes
   the edited database with every net's guides and the list of nets without wires
   (5_2_fix_edited.odb, .guide, .changed) and stops.
2. local_cut.py writes a scratch design of the region within 10 um of the guides of
   the nets to route. Every other net becomes special and keeps its wires in the region
   as fixed shapes; cells outside are removed. It frees, that is routes with the changed
   nets, every kept signal net with M1 or M2 metal or a V1 or V2 via over a new,
   resized or moved cell (its outline grown by 0.054 um), and every kept signal net with
   metal inside the guide of a changed net that has a non-default rule, on that layer.
   Each held wire on M3 and above of a net with a non-default rule gets a routing
   obstruction grown by the rule's extra spacing. Clock nets keep their wires.
3. local_route.tcl routes the scratch design at 8 threads: the router's first three
   passes, then up to 28 repair passes on workers of 7 gcells with rising costs. It
   fails unless the route ends without violations and with every net routed.
4. local_splice.py copies the routed nets' wires into the edited database. It fails,
   writing nothing, unless every routed net's wire copies shape for shape and keeps its
   non-default rule, every other net keeps exactly the wire that it has in the trimmed
   database, and every new shape lies 1 um inside the scratch region.
5. fix.tcl with FIX_SPLICED checks that every net is routed, writes 5_2_fix.odb, and
   extracts and reports as the full reroute does.

Run against a wrong reference (the trial route 5_2_trial.odb in place of the trimmed
database), the splice failed with 17,747 held nets whose wire differs and wrote nothing.
The route's failure on violations was seen in the first build below.

2 Builds
========

The three builds differ only in the cut's rule for the nets to free. Each row gives the
cut, the router's passes and the stage's result.

=====  ==========================================  =======  ==========  ==================================
Build  Nets freed beside the changed (1,729)       Routed   Region      Route
=====  ==========================================  =======  ==========  ==================================
1      547 over new, resized or moved cells        2,276    34,965 um2  31 passes, 1,836 s, 21 violations
                                                                        left: stage failed (FLW)
2      as 1, and 513 in the guides of the 36       2,789    45,306 um2  1,859 / 204 / 144 / 32 / 0 in 5
       port nets at double spacing                                      passes, 1,073 s
3      as 2, with 1,273 obstructions beside held   2,789    45,306 um2  2,962 / 360 / 213 / 48 / 1 / 2 /
       clock root wires                                                 0 in 7 passes, 1,111 s
=====  ==========================================  =======  ==========  ==================================

Before these builds, the first rule alone ran once with the scripts of run R26 on the
edits of R25's first build, which had no port nets at double spacing (1,693 changed nets
and 547 freed): 1,430 / 165 / 124 / 6 / 0 violations in 5 passes, 1,377 s at 4 threads,
setup +5.9 ps and hold +7.4 ps by the same report.

In build 1, every violation left after ten passes lay between one of the port nets at
double spacing (scan_in[5], [6], [16], [17], [20] to [23], [31]) and a held wire, among
them the scan output ports beside them at the south edge: a held wire cannot move to
give the rule's spacing. Build 2 frees the kept nets in those nets' guides.

In build 2 the held clock root wires had lost their non-default rule (a special net
carries none into the router), and 308 shapes of other nets lay nearer to them than the
rule's double spacing (M4 194, M3 56, M5 56, M2 30, M6 2), against 30 in the trimmed
database and 42 after the full reroute of run R25, all on M2. Build 3 adds the
obstructions, and the count fell to 30, all on M2, as before the edits. The count was
made by runs/R28/ndr_near.py, and the wire lengths below by runs/R28/wire_lengths.py.

3 Figures
=========

Build 3 against the full reroute of run R25's second build, from the same trimmed
database. The timing figures are the stage's own (fix.tcl, slow corner for setup, fast
for hold, the stream ports against the neighbour model), in ps.

==========================  =================================  ==================================
Figure                      Full reroute (R25, second build)   Local route (build 3)
==========================  =================================  ==================================
stage                       4,123 s beside other work; 2,639   1,226 s at the lowest priority
                            s in R25's first build             beside the release run
route                       every signal net, 14 threads,      2,789 nets, 8 threads, 1,111 s,
                            40:43 in R25's first build         peak 11.3 GB
kept wires                  clock nets only                    every net but the 2,789, equal to
                                                               the trimmed database's
setup, worst / stream in    +9.5 / +9.5                        +4.0 / +4.0
hold, worst / stream out    +6.2 / +13.8                       +7.0 / +8.5
slew over 320 ps            none                               2 pins on net4982 (340.8 ps)
wire, signal nets           415,196 um                         416,393 um
==========================  =================================  ==================================

Freed nets are routed again among fixed wires, and some take longer ways: against the
full reroute, 17 nets are more than 5 um longer (net5807 85.3 to 94.2 um, net4982 153.4
to 160.2 um) and 2 shorter. net4982, 153.6 um in the trimmed database and driven by a
BUFx2 in LVT, then reads 340.8 ps at its two far flops; the flavour swap stage (make
top-vt) swaps its driver to SLVT, after which it reads 317.7 ps in build 2 and 316.9 ps
in build 3 (limit 320; the swap's own target is 310, which one swap does not reach).

4 Sign-off checks on build 3
============================

Build 3 went on through the flavour swap, fill, the final stage and the views (403 s),
and the sign-off command ran on it with --only and every layout and timing check but
drc (signoff run signoff/fascia_attn.toml -j 4 --only structure, equiv, placement,
macros, grid, routing, antenna, power, ir, lvs, corners, parasitics, slack, clocks,
electrical, sdc, constrained, exceptions, rebuilt, levels, goals, size; 362 s). A run
with --only is no sign-off. Every one of those checks passed but three, which fail for
the way the run was made: rebuilt (the committed views are R25's, and this build's
differ, for example apb_penable's pin capacitance at SS 1.3116 against 1.2976 fF),
levels (no tile sign-off in this checkout) and goals (the bench, which measures the row
time, did not run). The figures against R25's second build's sign-off are listed in the
following table.

=========================  =====================  ==================
Figure                     R25, full reroute      R28, build 3
=========================  =====================  ==================
setup, SS                  +51.1 ps               +46.1 ps
hold, worst (shift, FF)    +1.9 ps                +6.8 ps
hold, func FF              +6.8 ps                +6.8 ps
slew, worst at SS          290.4 ps               316.9 ps (net4982)
port skew                  33.2 ps                29.9 ps
clock slew                 38.1 ps                37.9 ps
wire                       415,016 um             416,187 um
=========================  =====================  ==================

The hold figure is better since the local route keeps the wires on which the clock trim
and the ECO pass balanced the shift paths; the slew figure is the detour of net4982.
This run's power and IR figures come without the bench's activity and are not compared.

5 Build 4: sign-off with --record
=================================

After the release run R27 had ended, the stage ran once more in the same checkout at
the committed flow (commit 3b67ac3, make top-build TOP_FIX_ROUTE=local, nothing else on
the machine), from the same trimmed database, then the sign-off with --record beside
the release's own checks, as make signoff runs them (the script of run R25's second
build). The post-route ECO took 1,195 s, its route 7 passes with the violations of
build 3; the flavour swap wrote a database equal byte for byte to build 3's, so the fill
stage found its inputs unchanged. The tile's sign-off folder of run R25 stood in the
checkout for the levels check (the tile is the same). The views were copied into views/
before the sign-off, which then passed with --record: SIGNOFF PASS, 29 checks (lock,
frozen, antenna, faults and record not applicable).

========================  =======================  =======================
Figure                    R27, full reroute        R28, build 4
========================  =======================  =======================
post-route ECO            1,909 s                  1,195 s
setup, SS                 +51.1 ps                 +46.1 ps
hold, worst               +1.9 ps (shift, FF)      +6.8 ps (FF)
slew, worst at SS         290.4 ps                 316.9 ps (net4982)
port skew                 33.2 ps                  29.9 ps
clock pin slew            38.1 ps                  37.9 ps
IR drop                   1.20%                    1.20%
wire                      415,016 um               416,187 um
power, workload           150.7 mW                 150.7 mW
mutants, all / control    96.7% / 90.0%            96.7% / 90.0%
flat setup SS / TT / FF   +9.5 / +196.8 / +277.0   +4.0 / +189.6 / +270.2
flat hold SS / TT / FF    +8.4 / +8.4 / +6.8       +9.8 / +9.8 / +6.8
flat insertion, SS        589.7 ps                 581.1 ps
balance skew SS/TT/FF     89.5 / 53.9 / 54.0 ps    79.4 / 49.6 / 55.7 ps
stream port registers     559.6 to 589.7 ps        560.3 to 581.1 ps
power ratios              3.05% / 51.01%           3.05% / 51.01%
========================  =======================  =======================

Scan shift and four-state reset of both levels and final-equal passed as well. The run
wrote the top's rows of runs/signoff.csv (setup, hold, power and wire changed), and
its views replace the committed top views; the flow's default became the local route
with them, so that make rebuilds the committed top.

6 Not done
==========

- No release run has been made with the local route: release 1.0.1 (run R27) is built
  with the full reroute.
- The local route costs 5.5 ps of flat setup at SS (+4.0 ps left, on m_axis_tready into
  the collector's row count) and brings net4982 to 316.9 ps of slew (limit 320): its
  freed nets are routed again among fixed wires and some take longer ways.
- The router's first two passes take 934 of the 1,111 s of build 3's route, since their
  workers span the whole scratch region, 40% of the die.
- The rule frees whole nets, so a net with one M2 jog over a new cell is routed again
  along its whole length; the detours above come from such nets.
- The count of shapes near the clock roots (section 2) was made on builds 2 and 3, not
  on build 4, which equals build 3 from the flavour swap on.
