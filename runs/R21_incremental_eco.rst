==============================================
R21 Local reroute in the ECO stages (draft)
==============================================

The top's routing ends with three ECO stages on routed databases: two passes of
flow/fascia_attn/eco.tcl (clock balance, hold and slew repair) and, after the trim, the
post-route ECO of flow/fascia_attn/fix.tcl (clock and signal slew splits, hold and
stream port repair). Each places new cells among the routed ones and then routes. In
run R20 the first pass removed every wire and routed the whole design (57 minutes), the
second did the same (53 minutes) and the post-route ECO routed every signal net again
(80 minutes), all with 14 threads. This run tried a local route for the second pass and
the post-route ECO on R20's databases. Neither run ended with a clean route, and the
flow is unchanged.

1 Cause of the router's stop in run R18
=======================================

Run R18 first tried the post-route ECO with only the changed nets unrouted. The
router's first pass left 631 violations, its second 291, and its third stopped with
``DRT-1231 Pin u_loader/write_data\[88\]$_DFF_P_/SE does not have access point``. An
earlier trial stopped at the same pin.

The router (OpenROAD 26Q2) treats a net that has wires as routed. Its first pass runs in
its incremental rip-up mode and routes only the nets without wires. Its later passes
rip up and route again any net beside a violation, kept nets included. For a kept net,
a repair worker finds the net's pins where the wire's ends or vias inside the worker's
box land on a pin shape of the net, and gives each such pin the access points of this
session's pin access that lie inside the box. A pin that the wire meets inside the box
with no access point inside it stops the router with DRT-1231. This was read in the
router's source (FlexDRWorker::initNet_term_helper and the pin search of its repair
workers), not traced in a debug session.

The kept wires meet both failing pins away from their access points. Both are pins of
SDFHx1 cells with an M1 part and an M2 bar, and in the route that the post-route ECO
keeps (R20's 5_2_trim.odb) the wires meet them as listed in the following table.

================================================  =======  =========================  =================================
Pin                                               Net      Preferred access point     Kept wire meets the pin
================================================  =======  =========================  =================================
u_loader/write_data[88] SE (run R18)              net5877  M1, x 16.101 um            V2 on the M2 bar, x 17.073 um
u_spine/g_pair[0].u_stage/mid_data[70] SI (R21)   _0330_   M2, x 116.757 um           M2 wire into the bar's end,
                                                                                      x 116.85 um
================================================  =======  =========================  =================================

A repair worker whose box edge falls between the two points finds the pin through the
wire and no access point for it. No new cell of R20's post-route ECO lies within 2 um of
either register in its row or the two rows beside it, so the cause is not new cells
crowding the pin. The stop needs only a violation near the net, which makes the router
rip it up. The other suspects were checked as far as R20's data allows: the preferred
access points of all 128,778 connected pins are equal in R20's databases before and
after the post-route ECO (5_2_trim.odb and 5_2_fix.odb), and the error depends on the
net's wires and the pin's access points, not on its guides. Contacts on the M2 part of
a pin are common: 11,001 V2 vias of 6,341 nets land on the M2 part of a pin of their own
net in 5_2_trim.odb. Which of them miss an access point was not separated; a first
selection by the preferred access point flagged 20,536 of 23,959 routed nets and missed
both failing pins, so it was wrong and was not used.

2 Trial
=======

Both scripts were changed to remove the wires of the changed nets (pins or cells
changed, and every net of a new, resized or moved cell), of the nets with a pin on a
cell within 0.5 um of such a cell, and of the nets with a segment on M1 to M3 or a via
below M3 over such a cell, and to keep every other wire, the clock nets' included. The
second pass of eco.tcl read the extraction of the first pass's route instead of
extracting in its own session. The change is kept in build/r21_local_route.patch and is
not in the flow.

Both stages ran with 8 threads from R20's databases in build/r21_fix and
build/r21_eco2, at the same time and beside other work on the machine (load 22 to 30
on 15 cores), so their elapsed times are long against R20's; the CPU times compare
better. The edits before the route were those of R20: the post-route ECO split the same
three nets, added 966 hold buffers on 139 endpoints (969 cells, 404 changed nets), and
gave hold -68.3 ps before and +8.0 ps after its repair; the second pass found the same
two groups out of window and 661 hold endpoints, added 831 hold buffers and changed 612
nets. The extraction of the first pass's database, made for the trial, equals the
one that R20's second pass made of it but for the date.

The nets whose wires were removed are listed in the following table.

==========================  =======  ============  =====  ============
Stage                       Changed  Beside        Over   Total
==========================  =======  ============  =====  ============
post-route ECO, R20         404      22,751 (1)    n/a    23,155
post-route ECO, R18         486      n/a           n/a    486
post-route ECO, R21         404      494           87     985
second pass, R20            612      every net     n/a    23,975 (2)
second pass, R21            612      4,833         449    5,894
==========================  =======  ============  =====  ============

(1) every other signal net. (2) the router's net count.

The router's passes are listed in the following table: violations at the end of each
pass, elapsed time and CPU time.

=====================  ==================  ==================  ==================  ==================
Pass                   Fix, R20 (14 thr)   Fix, R18 (changed)  Fix, R21 (8 thr)    Pass 2, R21 (8 thr)
=====================  ==================  ==================  ==================  ==================
pin access             1:46, 0:24 h CPU    2:28, 0:33 h CPU    3:58, 0:30 h CPU    7:35, 0:27 h CPU
0                      10,457, 14:26,      631, 15:33,         1,784, 46:52,       9,370, 51:03,
                       2:59 h CPU          3:13 h CPU          3:07 h CPU          3:39 h CPU
1                      1,160, 27:45,       291, 15:04,         305, 31:07,         stopped at 10%
                       5:35 h CPU          3:10 h CPU          3:07 h CPU          (9,370)
2                      786, 15:03          DRT-1231            DRT-1231 at 30%     not run
3 to 6                 54, 6, 6, 0         not run             not run             not run
route, elapsed         80:03               stopped             stopped after 85    stopped after 64
=====================  ==================  ==================  ==================  ==================

R20's second pass for comparison: 9,872, 1,294, 965, 83, 8, 5 and 0 violations, 52:43
elapsed and 9:08 h CPU with 14 threads, its first pass 12:40 and 2:37 h CPU. The second
pass of R21 was stopped by hand at 01:35 UTC, since its repair passes could not end
before the session's end.

The router's first pass took 2:37 to 3:39 h CPU whether it routed 486 nets, 985, 5,894
or all of them, and its second pass 3:07 to 5:35 h with 291 to 1,294 violations left,
which suggests that a pass's cost lies in its workers over the whole die rather than in
the nets it routes. A local route therefore shortens the route only by the
passes it saves, and the wider halo of the second pass left as many violations as a full
route. The timing figures that the scripts print after the route (setup and hold
worst slack, stream ports, group means) were not reached in either run; the figures
before the route equal R20's.

Whether the second pass is still needed was not decided. R20's second pass started from
+16.7 ps setup, +3.2 ps hold and two groups just outside their window (579.0 and
535.8 ps), and its full route left -23.4 ps hold and u_spine/g_pair[1] mid_data's group
at 597.4 ps, which the trim and the post-route ECO then absorbed. Only a delay buffer
corrects an early group, and the trim only speeds late ones.

3 Not checked
=============

- No local route ended, so no routed figure, DRC count or design_is_routed result exists
  for it, and sign-off was not run.
- The cause was read in the router's source and in R20's wires; the worker box of either
  stop was not printed, and R18's own databases were not examined.
- Which kept contacts miss every access point of this session was not worked out; a
  selection of such nets, which would remove the stop, was not built.
- A narrower halo for the second pass and the first pass with a local route were not
  tried.
- Logs: build/r21_fix/logs/asap7/fascia_attn/base/5_2_fix.log and
  build/r21_eco2/logs/asap7/fascia_attn/base/5_2_eco2_stopped.log.
