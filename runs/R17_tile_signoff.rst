============================
R17 Tile sign-off, new bench
============================

The tile's database of run R11 was signed off again (make tile-signoff JOBS=4
SIGNOFF_ARGS=--record, commit af9c630, 33 minutes), because the locked limits gained the
outline as a goal on die area and the tile's bench gained the scale_switch run (run
R15). Nothing of the layout changed.

The verdict was SIGNOFF PASS with 27 checks passed. The figures equal those of run R11,
as listed in the following table, so runs/signoff.csv did not change.

=========================  ============  ============
Figure                     R11           R17
=========================  ============  ============
die area, goal 9,750 um2   9,702 um2     9,702 um2
setup slack, SS            +29.3 ps      +29.3 ps
hold slack, FF             +5.5 ps       +5.5 ps
clock skew                 48.5 ps       48.5 ps
IR drop                    0.24%         0.24%
power (workload)           12.31 mW      12.31 mW
coverage, lines/branches   98.4%/96.6%   100%/100%
mutants, all/control       93.3%/80.0%   93.3%/85.0%
=========================  ============  ============

The mutant draw left five survivors, as recorded in run R15: the constant of u_max.waiting,
the normalizer gate's reset term, first_acc stuck at 1, the root gate's rst_core_n
inverted and the product gate's reset term. Each changes nothing at the ports, and run
R15 names the check that sees it. The sixth survivor of run R11 (tile draw 100) is now
caught by scale_switch.
