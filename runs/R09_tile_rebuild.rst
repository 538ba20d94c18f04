===================
R09 Tile rebuilt
===================

The assertions of the RTL now wait for the first reset (commit 0eb08b6), because the
gate-level runs of run R08 stopped on a_group_latency before the bench's reset had
acted. The guard drives nothing and synthesis removes it, but the tile's netlist came
out 25 cells larger in the accumulator (42,120 against 42,095), since ABC maps the same
logic from renumbered nets. The outline stayed at 80.568 x 120.42 um (58.01% starting
utilization), so the tile was built again from synthesis with the same pins (make
tile-place tile-views tile-cts tile-route tile-final tile-views-final, 8 threads).

Two settings changed for the electrical miss of run R08. Repair now aims 20% under the
slew limit (SLEW_MARGIN = 20). A hold margin of 25 ps, tried first so that flat timing
would keep more margin inside the tile, took 3,107 hold buffers at the tree, mostly on the
shift paths, and global routing then failed with 3,065 overflows on M2 to M5. With the
margin back at 15 ps the tree took 6 hold buffers and global routing 214, and global
routing found no overflow (commit ed66114).

The flow's reports, one corner a session (flow/attn_tile/report_timing.tcl), gave the
following figures.

==========================  ===========  ============  ================
Figure                      Placement    Clock tree    Global route
==========================  ===========  ============  ================
setup WNS, SS, func         +98.0 ps     +10.8 ps      -3.8 ps (1 ep)
hold WNS, FF, scan free     +3.1 ps      +2.6 ps       +11.1 ps
skew as built, SS           n/a          50.2 ps       65.0 ps
insertion, SS, late max     n/a          329.6 ps      355.2 ps
cells                       42,509       46,179        46,411
SLVT share                  0%           0.2%          0.3%
==========================  ===========  ============  ================

Placement at 8 threads gave +98.0 ps against +66.6 ps at 4 threads in run R02 on a
netlist 25 cells apart. Global routing used M2 41%, M3 50%, M4 6% and M5 11%, and
detailed routing ended with no violation after 1 h 22 min (peak 14 GB). The one setup
endpoint at global route is again the root gate's enable from rst_core_n, as in run R07.
The sign-off run of this tile is run R11.
