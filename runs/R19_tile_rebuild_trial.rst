=========================================
R19 Tile rebuild from a clean checkout
=========================================

The tile was built again from a clean checkout of commit 11d4605 in a folder of its own
(make tile-build, 8 threads), to learn whether the release run would give the databases
that were signed off. The run was stopped at the start of detailed routing, at the end
of the session, so it has no routed result and no sign-off.

The files of each stage were compared byte for byte with those of runs R09 and R11, from
which the signed-off tile comes.

=========================  ==============================================================
File                       Result
=========================  ==============================================================
1_2_yosys.v                equal
2_floorplan.odb            equal
3_3_place_gp.odb           equal
3_4_place_resized.odb      equal
3_place.odb                equal
3_scan_chains.txt          equal
attn_tile_slow.lib         equal (placed view)
4_cts.odb                  3 bytes differ: one cell, u_normalizer/_07402_, stands 0.324
                           um to the east, with another orientation; the repair report
                           is the same (131 cells resized, 6 hold buffers)
5_1_grt.odb                differs throughout, and is 2,815 bytes longer
=========================  ==============================================================

Synthesis and placement therefore repeat exactly, and the tree stage does not quite:
one legalized position differs, and global routing and its repair then diverge. A
release run will build a tile that differs from run R11 from the clock tree on, and a
top built on it will differ from run R18, so the release needs its own sign-off of both
levels rather than a comparison with these runs. The cause of the one moved cell was
not looked for.
