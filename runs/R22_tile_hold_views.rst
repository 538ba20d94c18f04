==============================================
R22 Tile views and tile-to-top hold
==============================================

The top times each attn_tile copy by the tile's Liberty view, which flow/attn_tile/views.tcl
writes with OpenSTA's write_timing_model, one corner a session. Flat timing reads the tile's
netlist and parasitics instead. Run R20 found hold misses from u_tile7's result registers
into u_collector's conveyor stage 7 in flat timing (-1.0 ps at SS, -0.3 ps at TT) on paths
that the top's sign-off read at +23.3 ps, and mended them by swapping one generated clock
buffer by name. This run breaks the difference down on R20's data, moves the cause into the
tile views, and removes the named swap.

Inputs
======

Every figure below comes from R20's sign-off netlists and parasitics (the tile's from its
release sign-off, the top's from the final sign-off) and from the tile's 6_final.odb and
6_final.spef, copied into build/. The top netlist was taken back to the state without the
clock cell swap: clk_delay_88_buffer is BUFx2 RVT again, as the flow builds it once the swap
is gone, and the parasitics are unchanged since the flavours share one footprint. This is
the database on which R20's flat check failed.

The sessions and their scripts are listed in the following table. Each reads the functional
constraints with the sign-off mode's case analysis, propagated clocks and the 5% derates of
the SDC, one corner a session, through scripts/flat/flat_load.tcl.

===================  ===================================================================
Session              Contents
===================  ===================================================================
views, before        top netlist and parasitics, the tile by R20's committed views
                     (scripts/flat/tile_hold.sh CORNER VIEW_DIR OUT.json)
views, after         the same with the views that the changed views.tcl writes from R20's
                     tile database
flat                 the top and the eight tiles flat (scripts/flat/tile_hold.sh CORNER flat)
tile alone           the tile under its view's conditions, early and late arrival of an
                     output by clock pin slew (scripts/flat/tile_arrival.tcl)
===================  ===================================================================

scripts/flat/tile_hold.py puts the sessions side by side, matched by endpoint, and splits
each path at the tile's clock pin and at its output. The SS view that the unchanged
views.tcl wrote from R20's tile database equalled the committed one byte for byte.

Cause
=====

write_timing_model writes one clock-to-output arc for each tile output, a table over the
output load alone. Its value is the late arrival of the output in the view's session, with
the derates, port loads and port delays set aside and an ideal edge at clk_core, and it
serves early and late paths at the top alike. The min_clock_tree_path and
max_clock_tree_path arcs on clk_core (207.4 and 282.4 ps at SS) carry the tile's insertion
range, but no launch path uses them. At the top the 5% early derate applies to the arc as a
cell delay, as flat timing applies it to each cell and net inside the tile, so the derates
add nothing but their 5% of the difference. Clock reconvergence credit (-4.6 ps at SS, at
clk_root_buffer), the capture clock and the hold time are the same in both views.

The ASAP7 cells give each input pin a capacitance range, and OpenSTA loads a net with the
upper end for late paths and the lower end for early ones. Inside the tile, through the root
gate, the trunk, the stage clock gate, three tree buffers and the result register's inverter
and output buffer, the late arrival at res_data[97] is 36.4 ps after the early one at SS
(tile alone, no derates). The view gives the top the late one for hold.

Two smaller parts work against it. The top's tree delivers 60.4 ps of slew at tile 7's root
clock gate at SS in flat timing, which makes the gate 15.7 ps slower than the view's ideal
edge. And the view's clk_core pin carries the late load alone, 5.80 fF lumped at the pin
against 3.54 fF early, so the top's clock reaches the tile's pin 4.4 ps later than flat
timing has it at the root gate. The breakdown of the path from u_tile7/res_data[97] into
conveyor stage 7 is listed in the following table, as the committed view's arrival at the
endpoint less the flat one, in ps.

====================================================  ======  ======  ======
Part                                                  SS      TT      FF
====================================================  ======  ======  ======
late instead of early arrival inside the tile         +34.6   +23.8   +17.5
ideal clock edge at the tile pin                      -14.9   -11.0   -7.8
top clock to the tile pin, late pin load              +4.4    +3.8    +3.6
output load and wire                                  +0.1    +0.2    +0.2
total                                                 +24.2   +16.8   +13.5
====================================================  ======  ======  ======

The first two rows are the tile-alone differences (36.4, 25.0 and 18.3 ps late less early;
15.7, 11.6 and 8.2 ps for the clock slew that flat timing has at the root gate) with the 5%
early derate. The path from u_tile0/res_data[2] into u_collector/r_wdata[2] splits alike:
+35.1, -14.5, +4.4 and +0.1 ps at SS, +24.3, -10.7, +3.8 and 0.0 at TT, +17.9, -7.7, +3.7
and +0.2 at FF. The following lines are from the side-by-side report at SS, in ps.

.. code-block:: text

   endpoint                        view    top_clock  tile_clock  tile_data  top_data  capture  crpr  hold  slack
   g_conveyor[7].stage_data[97]/D  before  225.0      0.0         372.9      0.0       567.9    -4.6  11.4  23.3
                                   after   220.4      0.0         353.1      0.0       567.9    -4.6  11.4  -1.1
                                   flat    220.6      237.5       115.4      0.1       567.9    -4.6  11.3  -1.0

In the flat path the launch clock runs 237.5 ps inside tile 7 from the root gate's clock
pin, of which 200.9 ps from its output to the register.

Fix
===

views.tcl now rewrites the model's clock-to-output tables after write_timing_model, in the
same session and corner. With the derates and output loads set aside as the model had them,
it takes the late arrival of each output's rise and fall at an ideal clock edge, as the model
was written, and the early arrival at clock pin slews of 0, 30, 60, 90 and 150 ps. Each table
becomes a table over the clock pin's slew and the output load, holding the model's values
moved by the early arrival less the late one. Each clock pin also gets its early and late
load as a capacitance range (3.54 to 5.80 fF for clk_core at SS). The arrivals are read at
the output's own vertex, by the launching clock and edge, as the model reads them, because a
path query finds nothing where the constraints cut the path to the port, as they do to the
top's scan_out. Nothing else in the view changes. The rewrite takes 70 s a corner at one
thread, and a second run at each corner gave the same files byte for byte. The top's own SS
view, written by the same script from R20's top database, moves 380 tables by -45.5 to
+26.0 ps. A run with constraints that define no clock stops with FLW-0923 (no
clock-to-output arc).

A first form moved the tables to the early arrival at an ideal edge and left the pin's load
alone. It read 10.4, 7.1 and 4.0 ps below flat timing at SS, TT and FF, the last two rows of
the breakdown, and was replaced.

One value still serves early and late paths, since the top reads one Liberty file a corner.
Setup through the tile outputs now reads the early arrival too. Its worst path at SS, from
u_tile4/res_valid into conveyor stage 1, has +313.9 ps flat, +333.0 ps by the committed
views and +336.3 ps by the new ones, and flat timing keeps checking it.

The named swap of VT_CLOCK_CELLS (clk_delay_88_buffer, made by the first ECO pass) is removed
from the top's config.mk and from vt_swap.tcl. The slew swap stays. No other setting in the
flow's config.mk files names a generated instance.

Results
=======

The worst tile-to-top hold paths at SS are listed in the following table in ps: the ten
worst by flat timing, tile 0's worst into r_wdata, and each other tile's worst path.

=====================  ===============================  ============  ===========  ==========  =============  ============
Tile pin               Endpoint                         Before        After        Flat        Before - flat  After - flat
=====================  ===============================  ============  ===========  ==========  =============  ============
u_tile7/res_data[97]   g_conveyor[7].stage_data[97]/D   +23.3         -1.1         -1.0        +24.2          -0.2
u_tile7/res_data[98]   g_conveyor[7].stage_data[98]/D   +23.4         -1.0         -0.8        +24.2          -0.2
u_tile7/res_data[124]  g_conveyor[7].stage_data[124]/D  +23.9         -0.5         -0.4        +24.3          -0.1
u_tile7/res_data[125]  g_conveyor[7].stage_data[125]/D  +24.9         +0.4         +0.6        +24.3          -0.2
u_tile7/res_data[100]  g_conveyor[7].stage_data[100]/D  +24.9         +0.5         +0.7        +24.2          -0.2
u_tile7/res_data[43]   g_conveyor[7].stage_data[43]/D   +24.9         +0.5         +0.7        +24.3          -0.2
u_tile7/res_data[123]  g_conveyor[7].stage_data[123]/D  +25.8         +1.3         +1.4        +24.4          -0.1
u_tile7/res_data[0]    g_conveyor[7].stage_data[0]/D    +25.1         +1.3         +1.5        +23.6          -0.2
u_tile7/res_data[37]   g_conveyor[7].stage_data[37]/D   +26.0         +1.5         +1.7        +24.3          -0.2
u_tile7/res_data[121]  g_conveyor[7].stage_data[121]/D  +26.1         +1.4         +1.7        +24.4          -0.2
u_tile0/res_data[2]    r_wdata[2]/D                     +30.0         +4.8         +5.0        +25.1          -0.2
u_tile6/res_data[121]  g_conveyor[5].stage_data[121]/D  +41.3         +16.8        +17.0       +24.3          -0.2
u_tile4/res_data[98]   g_conveyor[1].stage_data[98]/D   +47.2         +22.4        +22.7       +24.6          -0.3
u_tile2/res_data[0]    g_conveyor[4].stage_data[0]/D    +54.9         +31.2        +31.4       +23.5          -0.2
u_tile5/res_data[16]   g_conveyor[3].stage_data[16]/D   +56.4         +32.0        +32.2       +24.2          -0.2
u_tile1/res_data[16]   g_conveyor[2].stage_data[16]/D   +61.1         +36.7        +36.9       +24.2          -0.2
u_tile3/res_data[120]  g_conveyor[6].stage_data[120]/D  +116.4        +92.5        +92.7       +23.7          -0.2
=====================  ===============================  ============  ===========  ==========  =============  ============

The same selection at TT is listed in the following table in ps.

=====================  ===============================  ============  ===========  ==========  =============  ============
Tile pin               Endpoint                         Before        After        Flat        Before - flat  After - flat
=====================  ===============================  ============  ===========  ==========  =============  ============
u_tile7/res_data[97]   g_conveyor[7].stage_data[97]/D   +16.5         -0.6         -0.3        +16.8          -0.3
u_tile7/res_data[98]   g_conveyor[7].stage_data[98]/D   +16.6         -0.5         -0.2        +16.8          -0.3
u_tile7/res_data[124]  g_conveyor[7].stage_data[124]/D  +17.6         +0.1         +0.4        +17.2          -0.3
u_tile7/res_data[100]  g_conveyor[7].stage_data[100]/D  +17.5         +0.3         +0.6        +16.8          -0.3
u_tile7/res_data[125]  g_conveyor[7].stage_data[125]/D  +18.1         +0.6         +1.0        +17.1          -0.3
u_tile7/res_data[43]   g_conveyor[7].stage_data[43]/D   +18.3         +1.0         +1.4        +17.0          -0.3
u_tile7/res_data[41]   g_conveyor[7].stage_data[41]/D   +18.2         +1.2         +1.6        +16.7          -0.3
u_tile7/res_data[37]   g_conveyor[7].stage_data[37]/D   +18.6         +1.4         +1.7        +16.9          -0.3
u_tile7/res_data[121]  g_conveyor[7].stage_data[121]/D  +19.0         +1.4         +1.8        +17.2          -0.4
u_tile7/res_data[114]  g_conveyor[7].stage_data[114]/D  +18.8         +1.4         +1.8        +17.0          -0.4
u_tile0/res_data[12]   r_wdata[12]/D                    +22.2         +4.3         +4.6        +17.5          -0.3
u_tile6/res_data[97]   g_conveyor[5].stage_data[97]/D   +35.6         +18.7        +19.1       +16.5          -0.4
u_tile4/res_data[98]   g_conveyor[1].stage_data[98]/D   +39.7         +22.3        +22.7       +17.0          -0.4
u_tile5/res_data[97]   g_conveyor[3].stage_data[97]/D   +43.2         +25.8        +26.2       +17.0          -0.4
u_tile1/res_data[97]   g_conveyor[2].stage_data[97]/D   +46.2         +28.8        +29.1       +17.1          -0.3
u_tile2/res_data[0]    g_conveyor[4].stage_data[0]/D    +46.3         +29.6        +30.0       +16.4          -0.3
u_tile3/res_data[120]  g_conveyor[6].stage_data[120]/D  +91.5         +74.5        +74.9       +16.6          -0.4
=====================  ===============================  ============  ===========  ==========  =============  ============

The same selection at FF is listed in the following table in ps. Here tile 0's paths into
the collector's write register lead.

=====================  ===============================  ============  ===========  ==========  =============  ============
Tile pin               Endpoint                         Before        After        Flat        Before - flat  After - flat
=====================  ===============================  ============  ===========  ==========  =============  ============
u_tile0/res_data[2]    r_wdata[2]/D                     +16.8         +2.5         +2.8        +14.1          -0.3
u_tile0/res_data[12]   r_wdata[12]/D                    +17.2         +2.8         +3.1        +14.1          -0.3
u_tile0/res_data[28]   r_wdata[28]/D                    +17.5         +2.8         +3.2        +14.3          -0.3
u_tile0/res_data[20]   r_wdata[20]/D                    +18.7         +4.1         +4.4        +14.3          -0.3
u_tile0/res_data[25]   r_wdata[25]/D                    +18.5         +4.1         +4.4        +14.1          -0.3
u_tile0/res_data[26]   r_wdata[26]/D                    +18.8         +4.1         +4.5        +14.4          -0.3
u_tile7/res_data[98]   g_conveyor[7].stage_data[98]/D   +18.9         +5.0         +5.3        +13.5          -0.3
u_tile7/res_data[97]   g_conveyor[7].stage_data[97]/D   +19.0         +5.3         +5.5        +13.5          -0.3
u_tile7/res_data[100]  g_conveyor[7].stage_data[100]/D  +19.4         +5.6         +5.9        +13.5          -0.3
u_tile7/res_data[124]  g_conveyor[7].stage_data[124]/D  +20.2         +6.0         +6.2        +13.9          -0.3
u_tile6/res_data[97]   g_conveyor[5].stage_data[97]/D   +36.5         +23.0        +23.3       +13.1          -0.3
u_tile4/res_data[98]   g_conveyor[1].stage_data[98]/D   +39.0         +25.1        +25.4       +13.7          -0.3
u_tile5/res_data[97]   g_conveyor[3].stage_data[97]/D   +40.1         +26.0        +26.3       +13.7          -0.4
u_tile1/res_data[97]   g_conveyor[2].stage_data[97]/D   +42.2         +28.1        +28.4       +13.8          -0.3
u_tile2/res_data[0]    g_conveyor[4].stage_data[0]/D    +45.3         +31.5        +31.8       +13.5          -0.3
u_tile3/res_data[120]  g_conveyor[6].stage_data[120]/D  +75.0         +61.2        +61.5       +13.5          -0.3
=====================  ===============================  ============  ===========  ==========  =============  ============

Every tile's paths move alike. The new views read 0.1 to 0.4 ps below flat timing at all
three corners, where the committed ones read 23.5 to 25.1 ps above it at SS, 16.4 to 17.5 ps
at TT and 13.1 to 14.4 ps at FF. On R20's database without the clock cell swap, the top's own
timing now shows the misses that flat timing found (-1.1 ps at SS, -0.6 ps at TT), which the
ECO stages then repair.

Flow
====

The tile itself does not change. Its views are written again (make tile-views and
tile-views-final) and committed to views/attn_tile after the rebuild, since the committed
ones are R20's. The top reads the built views from the clock tree on, where the tree stage's
repair first sees them, so the top is built again from make top-cts. Its own hand-off views,
which views.tcl writes too, change as well. The placed tile's view also changes (its tables
move by 2.0 to 7.6 ps at SS), which makes the top's synthesis run again under make.

Late views beside them
======================

One Liberty file can hold one value an arc, so the early tables serve setup through the
tile outputs as well. That is harmless inside this project, since flat timing checks
setup on every tile-to-top path, but a view handed to the level above must not be
optimistic for setup. views.tcl therefore also writes the model as write_timing_model
gives it, with the late arrival, as NAME_CORNER_late.lib (library NAME_CORNER_late).
The top's flow and sign-off read the early views. OpenSTA reads the pair as one corner's
min and max libraries (read_liberty -min and -max): on a test netlist with one tile
output, the late view alone gave 390.3 ps for the early and 394.1 ps for the late
arrival, the early view alone 353.9 and 357.1 ps, and the pair 353.9 and 394.1 ps. The
top's hand-off views are written the same way, and the integration notes list both files.
The views of the tile that the flow now writes from R20's final database equal those of
this run byte for byte, and the late ones equal R20's committed views but for the library
name.

Hold into the tiles
===================

The tiles' inputs are given in the views as setup and hold check arcs, which this run did
not change. Their worst hold path reads +179.8 ps at SS and +46.4 ps at FF by the views and
+157.8 ps and +34.6 ps flat, and their worst setup path +160.9 ps at SS by the views and
+134.8 ps flat. The check arcs come from the same session without derates, which flat timing
applies inside the tile, and from an ideal clock edge. The margins are wide, and the
difference was not broken down further.

Not checked
===========

No flow stage ran with the new views, and no top was built or signed off on them, so the
repair that the ECO stages make, its count of buffers and the released figures are not known.
The views were written from R20's tile database at one thread; a rebuilt tile gives its own.
The top's own views were written at SS only, and not compared with flat timing at the level
above. Setup through the tile outputs was compared with flat timing at SS only.
