==================
Fascia-ATTN Runs
==================

1 Run table
===========

Every run that decided something is listed in the following table. Slack is the worst
setup slack at SS (0.63 V, 100 C) with 5% OCV and the specification's uncertainty, hold
the worst hold slack (at SS for the tile, at FF for the top; in the sign-off rows the
sign-off's worst hold slack over every corner and mode), both in ps. Overflow and DRC are not measured
before global and detailed routing. Area is the standard-cell area in um2.

=====  ===========  =======================  ========  =======  =====  ========  ===  =======  ========
Run    Level        Stage                    WNS       TNS      Hold   Overflow  DRC  Area     Commit
=====  ===========  =======================  ========  =======  =====  ========  ===  =======  ========
R01    attn_tile    synthesis, COLUMNS 16    n/a       n/a      n/a    n/a       n/a  5,474.6  3cc43e7
R01    attn_tile    synthesis, COLUMNS 8     n/a       n/a      n/a    n/a       n/a  4,976.3  3cc43e7
R02    attn_tile    placement, COLUMNS 16    +66.6     0        +13.8  n/a       n/a  5,515    3cc43e7
R02    attn_tile    placement, COLUMNS 8     +53.8     0        n/a    n/a       n/a  5,010    3cc43e7
R03    fascia_attn  bench and mutants        n/a       n/a      n/a    n/a       n/a  n/a      c831d99
R04    fascia_attn  bench with assertions    n/a       n/a      n/a    n/a       n/a  n/a      d700b04
R05    fascia_attn  placement                +203.3    0        +6.2   n/a       n/a  2,771    24d2c8f
R07    attn_tile    clock tree               +0.9      0        +8.4   n/a       n/a  n/a      dd55258
R07    attn_tile    global route             -12.5     -12.5    +15.0  0         n/a  n/a      dd55258
R07    attn_tile    detailed route           n/a       n/a      n/a    n/a       0    n/a      dd55258
R08    attn_tile    sign-off (FAIL)          +29.1     0        +4.5   0         0    n/a      dd55258
R09    attn_tile    placement                +98.0     0        +3.1   n/a       n/a  n/a      ed66114
R09    attn_tile    clock tree               +10.8     0        +2.6   n/a       n/a  n/a      ed66114
R09    attn_tile    global route             -3.8      -3.8     +11.1  0         n/a  n/a      ed66114
R09    attn_tile    detailed route           n/a       n/a      n/a    n/a       0    n/a      ed66114
R10    fascia_attn  clock tree               +16.4     0        +10.1  n/a       n/a  n/a      f221786
R11    attn_tile    sign-off (PASS)          +29.3     0        +5.5   0         0    5,908    3de5b38
R12    fascia_attn  global route             -145.0    -420.9   -17.7  0         n/a  n/a      f221786
R12    fascia_attn  detailed route           n/a       n/a      n/a    n/a       0    n/a      f221786
R13    fascia_attn  sign-off (FAIL)          +37.9     0        -3.7   0         0    3,546    c8cf408
R14    fascia_attn  placement                +168.7    0        +5.5   n/a       n/a  n/a      9346dd5
R14    fascia_attn  clock tree               +28.3     0        -3.5   n/a       n/a  n/a      dc6e54c
R14    fascia_attn  global route             +27.9     0        -11.6  0         n/a  n/a      dc6e54c
R14    fascia_attn  detailed route           n/a       n/a      n/a    n/a       0    n/a      dc6e54c
R14    fascia_attn  sign-off (FAIL)          +79.5     0        -31.5  0         0    3,162    dc6e54c
R15    fascia_attn  bench and mutants        n/a       n/a      n/a    n/a       n/a  n/a      78322fc
R16    fascia_attn  placement                +168.7    0        +5.5   n/a       n/a  n/a      3ae96a9
R16    fascia_attn  clock tree               +29.6     0        -2.5   n/a       n/a  n/a      3ae96a9
R16    fascia_attn  global route             -5.4      -5.4     -6.8   0         n/a  n/a      3ae96a9
R16    fascia_attn  trial route, one pass    +21.1     n/a      -48.0  0         n/a  n/a      3ae96a9
R16    fascia_attn  ECO pass 1, routed       +45.5     0        -10.0  0         0    n/a      6178485
R16    fascia_attn  sign-off, pass 2 (FAIL)  +22.8     0        -24.6  0         0    3,336    c0227a4
R17    attn_tile    sign-off (PASS)          +29.3     0        +5.5   0         0    5,908    af9c630
R18    fascia_attn  metal ECO, routed        +10.6     0        +1.4   0         0    n/a      dc926ed
R18    fascia_attn  sign-off (PASS)          +45.3     0        +3.1   0         0    3,407    dc926ed
R19    attn_tile    clean-checkout trial     n/a       n/a      n/a    n/a       n/a  n/a      11d4605
R20    attn_tile    release sign-off (PASS)  +29.3     0        +5.5   0         0    5,908    3d7e1ba
R20    fascia_attn  metal ECO, routed        +39.4     0        +7.0   0         0    n/a      4b783a7
R20    fascia_attn  sign-off (FAIL, slew)    +72.8     0        +6.8   0         0    3,444    3d7e1ba
R20    fascia_attn  release sign-off (PASS)  +71.2     0        +6.8    0         0    3,444    e544234
R21    fascia_attn  local reroute, trials    n/a       n/a      n/a    n/a       n/a  n/a      44d5a44
R22    attn_tile    views, early arcs        n/a       n/a      n/a    n/a       n/a  n/a      8e00950
R23    fascia_attn  normalizer gate check    n/a       n/a      n/a    n/a       n/a  n/a      4524743
R24    attn_tile    global route, scan_en 0  -13.2     -13.2    n/a    88        n/a  n/a      884c94b
R24    fascia_attn  ECO pass 1, 16 passes    n/a       n/a      n/a    n/a       196  n/a      03e2c6e
R24    attn_tile    sign-off (PASS)          +29.6     0        +4.6   0         0    5,902    ba4cadc
R25    attn_tile    sign-off (PASS), LEF     +29.6     0        +4.6   0         0    5,902    7fcef5c
R25    fascia_attn  global route             +5.6      0        -5.6   0         n/a  n/a      8984012
R25    fascia_attn  ECO pass 1, routed       +12.6     0        +2.7   0         0    n/a      8984012
R25    fascia_attn  sign-off (FAIL, slew)    +51.0     0        +2.0   0         0    3,398    8984012
R25    fascia_attn  sign-off (PASS)          +51.1     0        +1.9   0         0    3,398    bd47a0a
R26    fascia_attn  local reroute, trial     +7.7      n/a      +7.8   n/a       0    n/a      8984012
R27    attn_tile    release sign-off (PASS)  +29.6     0        +4.6   0         0    5,902    db41ba9
R27    fascia_attn  release sign-off (PASS)  +51.1     0        +1.9   0         0    3,398    db41ba9
R28    fascia_attn  post-route ECO, local    +4.0      n/a      +7.0   n/a       0    n/a      7c03513
R28    fascia_attn  sign-off (PASS), local   +46.1     0        +6.8   0         0    3,398    3b67ac3
R29    attn_tile    release sign-off (PASS)  +29.6     0        +4.6   0         0    5,902    4f698d2
R29    fascia_attn  release sign-off (PASS)  +46.1     0        +6.8   0         0    3,398    4f698d2
R30    fascia_attn  ECO bench and mutants    n/a       n/a      n/a    n/a       n/a  n/a      f2d2d75
R31    attn_tile    placement, spares        +94.5     0        +13.8  n/a       n/a  n/a      ea99015
R31    attn_tile    global route (FAIL)      n/a       n/a      n/a    43 gcells n/a  n/a      78ea707
R31    attn_tile    global route, M4 10%     -1.9      -1.9     +40.4  0         n/a  n/a      ce4aafe
R31    attn_tile    sign-off (PASS), record  +28.7     0        +2.9   0         0    5,954    5aa21ae
R31    fascia_attn  ECO pass (FAIL)          n/a       n/a      n/a    n/a       n/a  n/a      5aa21ae
R34    attn_tile    sign-off (PASS), release +28.7     0        +2.2   0         0    5,954    e5213fd
R34    fascia_attn  sign-off (FAIL), record  +20.5     0        -10.0  0         0    3,609    9df28d1
R35    fascia_attn  post-route ECO 2, routed +9.7      0        +5.5   0         0    n/a      72bb4bd
R35    fascia_attn  sign-off (PASS), record  +41.6     0        +1.5   0         0    3,611    72bb4bd
R35    fascia_attn  sign-off (PASS), release +41.6     0        +1.5   0         0    3,611    98e9f04
=====  ===========  =======================  ========  =======  =====  ========  ===  =======  ========

The records below give the cause and the decision of each run.

- R01_tile_cell_count.rst: cell counts at both COLUMNS values and the choice of 16.
- R02_tile_place.rst: the tile placed at 58% starting utilization.
- R03_function.rst: the testbench and the first mutants run.
- R04_assertions.rst: every bench run with the RTL assertions compiled in.
- R05_top_place.rst: the top placed on its floorplan at 52% flat utilization.
- R06_placed_gate.rst: the gate on timing setup, placement and supplies of placed levels.
- R07_tile_cts_route.rst: the tile through clock tree and routing.
- R08_tile_signoff.rst: the tile's first full sign-off run.
- R09_tile_rebuild.rst: the tile built again on the guarded assertions, with repair under the slew limit.
- R10_top_scan_cts.rst: the top's scan chains and clock tree, with the trials that led to it.
- R11_tile_signoff.rst: the tile's sign-off run that passed.
- R12_top_route.rst: the top routed, and its clock balance after routing.
- R13_top_signoff.rst: the top's first full sign-off run and the own checks beside it.
- R14_top_rebuild.rst: the top built again on the routed tile, with a taller spine, the supply pins over the banks and a faster tile feed, and its sign-off run.
- R15_mutant_tests.rst: the mutation survivors of both levels, two new bench checks that catch the two with an effect at the ports, and the CFG_PENDING checks of DR-20.
- R16_top_closure.rst: the top with the sized power grid, the tile feed anchored on the port window, the two ECO passes on extracted wires and the clock trim, and its sign-off run.
- R17_tile_signoff.rst: the tile's layout of run R11 signed off again with the outline goal and the longer bench.
- R18_top_signoff.rst: the top's second ECO pass and trim built again, the metal ECO stage for the last misses, and the sign-off run that passed.
- R19_tile_rebuild_trial.rst: the tile built again from a clean checkout up to detailed routing, compared stage by stage with the signed-off tile.
- R20_release.rst: the release run from a clean checkout (make signoff), in parts, with each step's time and result, the swap stage for the last slew and flat hold misses, and the released figures.
- R21_incremental_eco.rst: trials of a local reroute in the second ECO pass and the post-route ECO on R20's databases, and the cause of the router's stop on kept wires (DRT-1231).
- R22_tile_hold_views.rst: the 24 ps between the top's and flat timing's tile-to-top hold broken down, and tile views with early clock-to-output arcs that read within 0.4 ps of flat.
- R23_mutant_96.rst: a bench check of the normalizer's clock gate from the specification, which catches the top's control mutant 96 outside sign-off.
- R24_validation.rst: first builds of the 1.0.1 flow on a new machine: a make variable that held scan_en at 0 in the flow, the tile's tree stage made to repeat without optimize_mirroring and the tile signed off, and the top's first ECO route that did not converge on the whole-die tile LEF.
- R25_top_rebuild.rst: the tile obstruction's design-rule width that let the top's ECO route converge, the top built and signed off with --record on the 1.0.1 flow, the port nets' double spacing after a slew miss, and tile-to-top hold in the views and flat.
- R26_local_route_trial.rst: a route of only the post-route ECO's changed nets, by retry after DRT-1231 and with the kept nets held as special wiring, outside the flow.
- R27_release.rst: the release run of release 1.0.1, one make signoff from a clean checkout in 3 h 2 min, with each step's time, the byte-for-byte repeat of the committed layouts, the figures beside release 1.0's and the hand-off.
- R28_local_route.rst: the post-route ECO's local route in the flow (TOP_FIX_ROUTE=local), its one-pass rule for the kept nets to free, four builds on R25's trimmed top against the full reroute, the last signed off with --record, after which it became the default.
- R29_release.rst: the release run of release 1.0.2, with the local post-route ECO, one make signoff from a clean checkout in 2 h 26 min, with each step's time beside R27's, the byte-for-byte repeat of the committed layouts, the figures beside release 1.0.1's and the hand-off.
- R30_eco_function.rst: the release 1.2 register change as patches on copies of the frozen RTL and bench (make eco-source), the bench's two register tests failing on release 1.1's RTL, and the ECO's function checks with coverage and mutants beside release 1.1's.
- R31_spare_cells.rst: the first builds with spare cells in both levels: the tie cells' names, the tile's north-west pin corner at global route and the M4 reserve, the tile signed off with its record, and the top's ECO pass stopping on a resizer error.
- R32_eco_trial.rst: a trial of the top with spares over release 1.0.2's tile and of the release 1.2 ECO's stages on a stand-in base: two registers patched from four spares, 14 nets routed locally, and its sign-off.
- R33_top_clock_tree.rst: the top's clock tree with spares built again: a leaf split by place, the branch buffers to the tree's root, the ECO pass's parasitics read again after its wires go, the local route's retry, and the top's sign-off with --record.
- R34_mends.rst: three RTL mends with their bench tests, the port groups' window and the hand-off constraints, laid out once: the tile signed off, the top's flavour trim of its clock groups and its sign-off failing hold at FF on five stream inputs.
- R35_corner_parasitics.rst: the two-corner flow sessions that read the extraction once and left hold at FF optimistic, the extraction read for every corner, the clock trim's slack floors, a second round of the post-route ECO, the top laid out again from the ECO pass and signed off with --record, and the hand-off constraints' check mended.
