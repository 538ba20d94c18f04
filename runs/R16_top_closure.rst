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
