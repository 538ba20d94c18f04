==============================
R23 Normalizer gate check
==============================

Mutant 96 of the top's control draw holds u_tile0.first_acc at 0. That bit is read only
by the enable of the tile's normalizer gate, so the gate misses the edge of a cycle in
which a group's first slot reaches the copy stage while the normalizer is idle. At
D = 255 that happens once a row, for group 0. Results and ports do not change, and in
the workload run u_tile0's normalizer gate opens 2,910 times against 2,918, counted
from the tile's first reset (run R15 gave 2,911 against 2,919). The sign-off command's
mutant check proves it equivalent in some runs and not in others. In run R20 it
survived, with 29 of 30 and 17 of 20 caught.

The Fascia-ATTN Specification, section 9.3, lets each of the tile's finer gates, the
normalizer's among them, open on its valid bits, on slot first and last, on its unit's
busy bit and on reset, so that group control and reset never wait for a valid key.
Section 5.2 holds every clock gate open while its domain's reset is asserted. Section
1.1 places the copy to the normalizer 9 cycles after a slot is at the tile pin,
followed by 9 cycles of division and 1 of rounding. The Fascia-ATTN Interface, sections
6.1 and 6.3, registers every input but clk_en at the pin and gives res_valid L_TILE
(20) cycles after bc_last. The check reads these as one condition for the edge that ends
each tile cycle. The normalizer gate must pass it when the tile holds its registered
reset, when a group's first or last slot is at the copy stage, or while a group is in
the normalizer, and must not pass it otherwise. For the normalizer, the valid bit is
the group handed over on last.

The new wrapper fascia_attn_gates runs the unchanged testbench and checks the normalizer
gate of all eight tiles. It rebuilds that condition from the tile's own pins (rst_core_n,
bc_first, bc_last, scan_en), counts the pulses of the root and normalizer gates, and
samples at the falling edge of clk_core. A reset that falls asynchronously between the
sample and the rising edge is taken from its time of fall. The end of each group is
checked against the tile's res_valid. A fault goes through the bench's own error count,
so the run ends in BENCH FAIL. tests/normalizer_gate.sh builds the wrapper with the
models of the activity checks and runs every run of the bench. Its self-test applies
first_acc stuck at 0 to u_tile0 in a copy of the RTL under build/ and requires the
workload run to fail with the check's message.

The check cannot go into the sign-off bench itself. The sign-off command's design check
rejects a bench that reaches inside the design (item bench/inside), and its mutant runs
build the bench around a flattened netlist of the mutated design, which keeps no tile
hierarchy to refer to. Mutant 96 changes no port, so no check at the ports can catch it.
It therefore runs beside the sign-off, as the group latency and operand toggle checks
do, and the sign-off's mutant figures are those of run R20.

1 Results
=========

The wrapper's runs on the unmodified RTL are listed in the following table. Openings
are pulses of u_tile0's normalizer gate, counted from the tile's first reset. Every
tile shows the same figures.

=================  =========  ===========  =================  =======
Run                Openings   Tile cycles  First slot alone   Result
=================  =========  ===========  =================  =======
workload           2,918      34,981       8                  pass
halfrate           1,506      17,618       4                  pass
idle               94         94           0                  pass
windows            7,154      48,561       20                 pass
backpressure       2,565      5,328        7                  pass
starvation         1,859      3,399        5                  pass
protocol           3,624      5,154        10                 pass
apb                1,506      6,719        4                  pass
reset_core         38,138     53,717       119                pass
reset_apb          4,683      27,854       13                 pass
reset_both         8,155      11,272       25                 pass
scale_switch       1,584      1,904        4                  pass
=================  =========  ===========  =================  =======

With ATTN_COLUMNS defined as 8 all twelve runs pass as well (workload 2,918 openings in
68,773 tile cycles). The first version sampled the reset at mid-cycle only, and
reset_both failed in every tile at 3,716.304 ns, where the top's reset fell after the
sample and before the edge. The time of fall is now taken into account.

The faults of the earlier mutant draws that touch the normalizer gate or the tile's
reset were applied to copies of the RTL under build/, and the workload and reset_core
runs were made on each, as listed in the following table.

=====  ====  ==================================  ======  ==============================================
Draw   No.   Fault, applied in                   Runs    First error
=====  ====  ==================================  ======  ==============================================
top    96    first_acc stuck at 0, u_tile0       fail    1,366.648 ns, u_tile0 closed with a first slot
                                                         at the copy stage (8 errors in workload)
top    96    first_acc stuck at 0, every tile    fail    1,366.648 ns, as above in every tile
top    92    rst_q stuck at 1, u_tile0           fail    3.336 ns, u_tile0 closed with the tile in reset
tile   92    first_acc stuck at 1, every tile    fail    1,345.520 ns, open with no cause
tile   5     normalizer gate, rst_q for ~rst_q,  fail    3.336 ns, closed with the tile in reset
             every tile
=====  ====  ==================================  ======  ==============================================

The survivors before and after are compared in the following table. The sign-off
figures come from run R20 and from this run's function check, whose bench is unchanged.

=======================================  ======================  ======================
Figure                                   R20                     R23
=======================================  ======================  ======================
sign-off mutants, all / control          96.7% / 85.0%           96.7% / 85.0%
sign-off survivors                       22, 92, 94, 96          22, 92, 94, 96
tile sign-off survivors                  1, 5, 92, 95, 98        not run
coverage, lines / branches               100% / 100%             100% / 100%
survivors caught by the gate check       none                    top 92 and 96, tile 5
                                                                 and 92
=======================================  ======================  ======================

2 Commands and results
======================

The commands that were run and their results are listed in the following table.

==============================================================================  ================================================
Command                                                                         Result
==============================================================================  ================================================
bash tests/normalizer_gate.sh build/gates/c16                                   12 of 12 runs pass, 55 s with the build
COLUMNS=8 bash tests/normalizer_gate.sh build/gates/c8                          12 of 12 runs pass
bash tests/normalizer_gate.sh --selftest build/gates/selftest                   workload fails with 8 errors, the self-test
                                                                                passes
tests/normalizer_gate.sh, workload and reset_core, on each fault of section 1   every run fails
signoff run signoff/fascia_attn.toml -j 4 --only                                PARTIAL, 4 passed, lock N/A. bench 16 of 16,
lock,design,bench,coverage,mutants --out build/signoff/function                 112 s, bench_row_cycles=4358. coverage 100% /
                                                                                100%, 126 s. mutants 29 of 30 and 17 of 20,
                                                                                740 s, survivors 22, 92, 94 and 96
make assertions                                                                 12 passed, 0 failed, 59 s
the sign-off bench with the check of u_tile0 inside it, in a copy of the        design FAIL, bench/inside, 7 places in
repository under build/, --only design,bench                                    tb/fascia_attn_tb.sv. bench PASS, 16 of 16
the same copy, --only mutants                                                   ERROR, the bench does not build on the mutated
                                                                                design (no u_tile0 in dut), 177 s
==============================================================================  ================================================

The proof of mutant 96 left an empty log in the function run. The prover runs under a
CPU limit of 20 s, and the mutant was left undecided and survived, as in run R20.

3 Not checked
=============

The check is not yet a make target, not part of make own-checks and not run by CI. It
judges only the normalizer gate. The product, pv slice and root gates of the other
power-only survivors (tile 95 and 98, top 94) and top survivor 22 are still covered by
the power figures alone. The condition that the gate must stay closed outside the listed
cycles reads the list of section 9.3 as complete, which the specification does not state
in so many words. The check was run in RTL simulation only, never on a netlist. The
fault copies of section 1, apart from the self-test's, were made by a scratch script
under build/ that is not committed. The tile's own sign-off draw (signoff/attn_tile.toml,
the same bench with the tile as dut.u_tile0) was not run again, since its bench is
unchanged, and its survivors 5 and 92 stay open there for the same reason as 96.
