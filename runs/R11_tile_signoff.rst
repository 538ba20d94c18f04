============================
R11 Tile sign-off passed
============================

The rebuilt tile of run R09 was signed off with signoff run signoff/attn_tile.toml -j 6
--record (make tile-signoff SIGNOFF_ARGS=--record, commit 3de5b38, 22 minutes). The
verdict was SIGNOFF PASS with 26 checks passed; frozen, macros, antenna, rebuilt,
levels, goals and faults had nothing to judge, and record wrote its 13 figures to
runs/signoff.csv for the first time.

The three misses of run R08 are gone. The scan_en enable pins meet the slew limit with
repair aiming 20% under it, the gate-level runs pass from random starts now that the
assertions wait for the first reset, and the figures are recorded.

The run's figures are given in the following table.

=========================  ==========================================
Figure                     Value
=========================  ==========================================
setup slack                +29.3 ps (func, SS)
hold slack                 +5.5 ps (FF)
clock skew                 48.5 ps
mean clock latency         261.9 ps
port skew                  23.2 ps
clock pin slew             27.3 ps
power (workload)           12.3 mW, leakage 0.35 mW
IR drop                    0.24%
utilization                63.0%
placed cells               46,411
coverage                   98.4% lines, 96.6% branches
mutants caught             93.3% all, 80.0% control
DRC, router violations     0, 0
=========================  ==========================================

The hold slack of +5.5 ps is thin against the 4 to 6 ps that flat timing may lose inside
a block; the flat timing check reads it across the hierarchy. Six mutants survived among
the tile's own draws (a waiting bit's constant, three gate enables, first_acc and the
scale staging condition); the rates pass the limits, and the survivors are listed in the
run's report. The rtl check noted that 19 of 11,127 compare points rest on 20,000 random
cycles rather than a proof.
