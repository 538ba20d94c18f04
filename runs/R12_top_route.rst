================
R12 Top routed
================

The top of run R10 was routed (make top-route, commit f221786, 8 threads). The flow read
the routed tile views of run R08, since the new tile's were written during the run. The
figures below are the flow's reports at global route (flow/fascia_attn/report_timing.tcl
and report_clock.tcl, global-route parasitics), made with the views of run R11.

Global routing took 1 h 14 min, most of it in timing repair after the route, and ended
with no overflow (M2 17%, M3 20%, M4 19%, M5 20%, M6 10%, M7 4% used) on a design area of
92,549 um2. Before its repair the router needed 10 extra rounds to clear 160 overflowed
tiles, nearly all in the spine between the tile rows. Detailed routing had 16,861
violations after its first pass and 1,973 after its third, at about 20 minutes a pass,
and ended with no violation after 1 h 51 min (peak 17 GB).

The clock tree did not hold its balance from the tree to global route, as the following
table shows (late arrivals at SS, in ps).

=========================  ================  ================
Figure                     Clock tree (R10)  Global route
=========================  ================  ================
tile clock pins            313.9 to 315.6    388.7 to 405.3
SRAM clock pins            556.4 to 574.8    580.0 to 601.3
top registers              544.9 to 580.9    583.1 to 797.6
stream port registers      549.2 to 569.0    583.2 to 738.9
setup WNS, SS              +16.4             -145.0
hold WNS, FF               +10.1             -17.7
=========================  ================  ================

The latest registers are the conveyor stages in the spine (797.6 ps). The balancing of
run R10 was made on placement estimates of the clock wires, and the routes of the gated
nets in the spine came out longer; the spine, 13.7 um high between the tile rows, holds
the spine stages, the conveyor and their repair and hold buffers, and it is where the
router struggled too. The tile pins spread by 16.6 ps against 1.7 ps at the tree,
because the router did not keep the west and east halves of the H-tree alike.

A first reading of flat timing at SS on a netlist written from the global-route
database, with the top's wires estimated from placement and the tiles' SPEF of run R11
(make flat-trial), gave +48.7 ps of setup and +16.2 ps of hold, and the stream ports met
their budgets against the external clock. That estimate leaves out the routed clock
wires, so it does not stand for the routed top; the sign-off run is run R13.

The fixes for the next pass follow from the above. The spine needs more height (the tile
rows further apart) or less logic in it, the clock balancing has to be done again on
global-route parasitics (or the gated nets given a non-default rule and fixed layers),
and the H-tree halves need matched routes.
