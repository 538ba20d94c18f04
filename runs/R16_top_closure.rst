=====================================
R16 Top power grid, clock balance ECO
=====================================

The top was built again from its floorplan with the fixes that the sign-off misses of
run R14 called for (make top-place at 8 threads, make top-cts and top-route at 14, on
the tile of run R11), from commit 3ae96a9 on.

Changes
=======

The power grid was sized again (Fascia-ATTN Specification, section 8.4). In run R14 the
drop accrued on the M7 straps between the tiles' current lines and the sparse M8 straps
(up to 22 mV on either rail in the upper tile row), and on the spine's first and last
VSS rails, which had no via stack over a tile column because the core grid kept 1 um
from the tiles (45.8 mV on M1 and M2 alone). M7 is now twice and M8 and M9 four times as
dense, the M6 and M8 pitches divide the distance between the tiles' current lines, and
the core grid keeps 0.5 um from the tiles in y. An estimate with the sign-off
resistances, power list and feeds gave 1.21% on VDD and 1.17% on VSS on the R14 loads,
where the same estimate reproduced the R14 sign-off figures exactly.

The two H-tree buffers of the tile feed are RVT, the root and feed SLVT. The tile pins
arrive about 23 ps later than in run R14, so that the tiles' registers come nearer the
top's own sinks and the stream port window.

Each tile scan output is buffered at the tile's pin in the spine, so that the long net
down the channel to the south edge has a driver at its head.

Routing ends with an ECO stage (flow/fascia_attn/eco.tcl). A trial detailed route of
one pass gives wires for extraction. On its parasitics every clock group (the registers
behind a clock gate, a leaf of the direct registers, an SRAM) whose mean late arrival
lies outside its window gains or loses delay buffers at its entry, tree buffers whose
clock pins see more than 55 ps at SS become trunk buffers, and setup, hold (4 ps
margin) and slew are repaired. New and resized cells are legalized with every other cell
locked, the global route is updated for the changed nets, and the whole design is then
routed again on the guides. An ECO that kept the other nets' wires and routed only the
changed ones was tried first on the routed top of run R14: the router's incremental
passes left over 250,000 violations at 20% of its first pass, and that trial was
stopped.

Results
=======

The flow's reports gave the figures in the following table, late arrivals at SS in ps.
Global route and the trial route are estimates before the ECO; pass 1 is the routed
result of the first ECO pass (make top-route at commit 3ae96a9 for the tree and the trial
route, and make top-eco at commit 6178485), before fill.

=========================  ===============  ===============  ===============  ===============
Figure                     Tree             Global route     Trial route      Pass 1, routed
=========================  ===============  ===============  ===============  ===============
tile clock pins            243.5 to 244.7   277.3 to 280.6   n/a              288.6 to 295.0
SRAM clock pins            543.2 to 560.0   535.6 to 561.1   n/a              551.8 to 558.8
top registers              537.0 to 577.1   542.1 to 608.3   518 to 605 (1)   530.5 to 592.7
stream port registers      543.5 to 551.9   550.0 to 591.8   n/a              538.5 to 581.6
setup WNS, SS              +29.6            -5.4 (2)         +21.1            +45.5
hold WNS, FF               -2.5             -6.8             -48.0            -10.0
=========================  ===============  ===============  ===============  ===============

(1) Group means, not single registers. (2) scan_en into the tiles' reset pins, a path of
the flow's constraints only, where scan_en is free; sign-off holds it at 0 in func mode.

Global routing ended without overflow (M7 1.71% used with the denser grid). The trial
route took 18 minutes and left 9,217 violations after its one pass.

On the trial's parasitics the first pass removed 29 delay buffers from the gated groups,
which had come out at 579 to 605 ps, added 20 to the direct leaves (518 to 540 ps),
resized one leaf buffer for clock pin slew (59.7 ps), and inserted 730 hold buffers to
+4.0 ps. The full route of the ECO took 51 minutes at 14 threads and ended
with 0 violations. It moved the groups again: u_collector/g_conveyor[7] came out at
532.4 ps and u_loader/u_capture_icg, a group of port registers, at 541.8 ps, against
the window of 556 ps they were aimed at, and hold fell from +4.0 to -10.0 ps (a scan
path between two feeder query groups). The ECO had not read the flow's list of barred
cells, so its slew repair put HB1xp67 buffers on the tile scan output nets of tile
column 1, which run 290 um from the spine to the ports, at up to 708 ps of slew.

The RVT H-tree put the tile pins at 290 ps routed, 57 ps later than in run R14 against
the 23 ps planned from the tree's estimate (244 ps). The tiles' latest registers then
reach about 608 ps, over the insertion limit of 595 ps.

The first pass was therefore not signed off (its sign-off run was stopped after two
minutes). A second pass was added to the flow, run on the first pass's route (make
top-eco2, commit bf118b7): it takes the LVT H-tree cell (a swap of footprint-equal
cells), bars the flow's dont-use cells, aims the port groups at 556 to 581 ps and
repairs hold with a margin of 10 ps.

Second pass and sign-off
========================

The second pass swapped the two H-tree buffers to LVT, moved seven groups by one delay
buffer each, and inserted 1,699 hold buffers to +10.0 ps on the first pass's parasitics.
Its full route took 48 minutes and ended with 0 violations. After fill and extraction
(make top-final) the flow's report gave the figures in the following table, late
arrivals at SS in ps.

=========================  ===============  ===============
Figure                     Pass 1           Pass 2
=========================  ===============  ===============
tile clock pins            288.6 to 295.0   270.9 to 276.2
SRAM clock pins            551.8 to 558.8   551.6 to 558.8
top registers              530.5 to 592.7   531.3 to 601.6
stream port registers      538.5 to 581.6   554.1 to 601.6
hold WNS, FF               -10.0            -23.7
=========================  ===============  ===============

A delay buffer that the ECO adds is legalized with every other cell locked, and can
land several microns from its entry: the one in front of u_collector/u_out_icg added
69 ps at FF, and six of the seven groups moved by 43 to 47 ps at SS where one step of
24.5 ps was planned. That group, which holds the stream output registers, came out at 598.6 ps.
The second pass also put hold buffers on the scan_en input paths, which the flow's
constraints leave free, so the flow's report shows -189 ps of setup on scan_en paths
that sign-off holds constant in func mode and times at 10 ns in shift mode.

The routed top was signed off in full (make top-signoff JOBS=14 SIGNOFF_ARGS=--record,
commit c0227a4, 47 minutes). The verdict was SIGNOFF FAIL with 25 checks passed, as
given in the following table against run R14.

=========================  ==================  ==================
Figure                     R14                 R16
=========================  ==================  ==================
setup slack, SS            +79.5 ps            +22.8 ps
hold slack, FF             -31.5 ps (201)      -24.6 ps (28)
IR drop, VDD / VSS         5.7% / 8.5%         1.21% / 1.17%
port skew                  60.7 ps             33.2 ps
clock skew, top            85.2 ps             63.0 ps
clock pin slew, TT         68.6 ps (15 pins)   63.5 ps (10 pins)
slew over the limit        4 pins              1 pin (324.9 ps)
power (workload)           150.7 mW            150.8 mW
placed cells, own          19,146              21,238
mutants, all / control     93.3% / 85.0%       96.7% / 90.0%
=========================  ==================  ==================

IR drop and port skew pass; both checks failed only on their pending rows of run R14,
which were then removed. The open misses are hold (28 endpoints at FF: the stream output
group, and scan paths into u_feeder/g_query[0] from groups clocked earlier), one slew
pin, and clock pin slew at TT on 10 pclk pins.

Own checks
==========

On the sign-off run's netlists and parasitics, flat-clock (make -j3 flat-clock) gave a
balance skew of 67.1 ps across the block and 48.5 ps within each tile at SS (passing),
the tiles' registers at 530.8 to 593.0 ps and the top's at 531.3 to 601.6 ps; it failed
on insertion (601.6 ps) and the port window (129 of 294 registers over 595 ps), all
behind u_out_icg. Flat timing failed on setup at SS (-8.7 ps, m_axis_tready into
u_collector/rows_count[9] against the external clock at 595 ps), on hold at SS and TT
(-4.1 and -16.1 ps, into m_axis_tlast), and on the stream output hold at TT and FF (-5.9
and -33.0 ps, m_axis_tdata[99] and m_axis_tvalid against the external clock, whose
latency there is the block's own largest insertion, that of the late group). The scan
shift simulation passed on all 36 chains.

Clock trim
==========

A trim on the routed database was added after the second pass (make top-trim,
flow/fascia_attn/clock_trim.tcl, commit 5d961ac): each group still over its window gets
the SLVT twin of a clock cell on its path, nearest its entry first, and each clock net
whose register pins see more than 50 ps at SS gets an SLVT driver. The cells share one
footprint, so no wire changes. It brought u_out_icg from 598.6 to 568.2 ps and
u_loader/u_capture_icg from 585.0 to 557.8 ps, and four other groups from 578 to 582
ps to 553 to 556 ps. Its first version also judged clock gate pins and swapped the two
buffers of the gate branch that drive all 32 gates (115 and 97 ps at the gates), which
would have moved every gated group. That rule was corrected (commit 2a8e79a) and the two
buffers were set back to RVT by a one-off script before fill, which gives the state
that the corrected trim gives.

The trimmed database was finished (make top-final top-views) and signed off in full
(make top-signoff JOBS=14 SIGNOFF_ARGS=--record, commit 2fb6f2c). Hold at FF rose to
-11.3 ps on 2 endpoints (u_collector/fetched into the SI pin of m_axis_tlast), clock
pin slew at TT fell to 61.3 ps on 7 pclk pins, and the one slew pin stayed at 324.9 ps.
Flat-clock passed at every figure: insertion 593.0 ps (the tiles' latest registers),
stream port registers at 554.1 to 579.0 ps with none outside the window, and balance
skew 54.9, 59.2 and 81.1 ps across the block at SS, TT and FF, 48.5, 41.9 and 38.2 ps
within each tile.

The trim had extracted the route in its own session and written the database after
that. OpenROAD's extraction drops the detailed router's patch wires, so the written
database lacks them: sign-off's routing check found 21,854 markers (Min_Area on M2 to
M6 and Corner_Spacing on M2 to M6), DRC found corner spacing markers on M2 and M3 (137
and 1,271), and DRC and LVS found 8 wires of the database missing from the GDS. The
verdict was SIGNOFF FAIL with 23 checks passed. That layout is not valid, and the
figures that runs/signoff.csv recorded from it (setup +27.0 ps, hold -11.3 ps) are its
timing on the extracted wires, not a valid layout's. Flat timing on it failed stream
input setup at SS (-8.7 ps, unchanged) and stream output hold at TT and FF (-23.7 and
-40.7 ps), since the trim moved the output group earlier against the external clock,
whose latency there is the block's own largest insertion; hold passed at SS (+1.0 ps). The trim now reads the parasitics that the ECO
extracted after writing its own database (commit dd4059d), and the trim has to run
again from a second-pass database, which the run did not keep.

Not run on this database: the power ratios (run R13's figures stand), the four-state
and latency checks (RTL only, unchanged since commit 3de5b38).
