=====================================
R10 Top scan chains and clock tree
=====================================

The top was placed again on the tile's new netlist (run R09) and taken through scan
stitching and clock-tree synthesis (make top-place top-cts, commit f221786, 8 threads).
The figures are the flow's reports, flow/fascia_attn/report_timing.tcl and
flow/fascia_attn/report_clock.tcl, with the routed tile views of run R08 (the new tile's
views were not yet written) and clock wires estimated on M5.

Scan
====

flow/fascia_attn/scan_stitch.tcl traced every scan flop's clock pin back to a port and
found 5,040 flops on clk_core and 108 on pclk. The clk_core flops form chains 32 to 34 of
1,680 flops in stripes from west to east, and the pclk flops chain 35. No chain ends on a
synchronizer's first stage. The tiles' 32 chain outputs were joined to scan_out[0] to
scan_out[31] through a buffer each. The legalizer moved the output buffers of tile
columns 2 and 3 up their 4 um channels to the spine, 122 um from their pins, because the
channels hold no rows. The placed gate and the floorplan check passed on the stitched top.

Clock tree
==========

The stock tree builder, given every clk_core sink on one net, clocked the SRAMs first and
the gated groups last. The first trials with an own trunk and the tree builder below it
gave the following arrivals, late at SS in ps. Stage counts are the tile feed, the gate
branch and the register branch.

==========================  ===========  ============  =================  ===========
Trial                       Tile pins    SRAM pins     Registers          Hold repair
==========================  ===========  ============  =================  ===========
6, 8, 10, no balancing      398 to 399   654 to 728    509 to 695         ran out (RSZ-0060)
3, 4, 10, chasing target    347          869 to 882    849 to 913         n/a
2, 3, 10, fixed target      321          596 to 625    565 to 638         n/a
3, 1, 3, leaf balancing     318 to 320   561 to 581    556 to 587         n/a
2, 1, 3, leaf balancing     313 to 315   564 to 584    559 to 590         n/a
==========================  ===========  ============  =================  ===========

The register spread came from the gated groups. Each gate's net gets a balanced tree of
its own, so the groups behind the 32 gates arrived up to 120 ps apart, and the directly
clocked registers spread over 67 ps on their uneven tree. A balancing step that raised
its target to the latest group each round diverged, because a delayed group overshot and
became the new latest. The committed flow fixes the target (565 ps, or the latest group's
mean if later), puts all delay in at once at 24.5 ps a BUFx2, and then adds single
buffers where the shared nets' new loads moved a group. The directly clocked registers
are balanced leaf by leaf.

The feed to the tile pins could not be made shorter than about 314 ps. Fewer, longer
stages gave slower buffers, and BUFx24 loaded the stage before it more than it gained.
The specification gives the top's share of the path to a tile pin as 245 ps, so the
tiles' latest registers arrive at about 314 ps plus the tile's own insertion.

The committed stage counts (2, 1, 3) gave the following figures after clock-tree
synthesis, repair and legalization.

=========================  ================
Figure                     Clock tree
=========================  ================
tile clock pins            313.9 to 315.6
SRAM clock pins            556.4 to 574.8
top registers              544.9 to 580.9
stream port registers      549.2 to 569.0
pclk registers             145.1 to 161.4
setup WNS, SS              +16.4 ps
hold WNS, FF               +10.1 ps
hold buffers               3,958
=========================  ================

The stream port registers reach 549.2 ps, 0.8 ps under the window of section 9.2, and
the tile pins exceed the top's share by about 70 ps. Both are listed as open.
