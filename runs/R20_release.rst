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
