===============================
R15 Mutant survivors and DR-20
===============================

The survivors of the tile draw of run R11 and of the top draw of run R14 were applied
by hand to a scratch copy of the RTL, one fault at a time, and every run of the bench
was repeated on each. The tile's sign-off runs the top's bench with the tile as
dut.u_tile0, and its mutated netlist replaces the attn_tile module in that build, so
every tile carries the mutant. Each fault of the tile draw was therefore applied once
in u_tile0 alone and once in every tile. The scratch copy also counted the pulses of
the affected clock gates, and it folded the top's output ports into a signature at
every edge of clk_core and pclk, so that a fault which changes nothing at the ports
leaves the signature of the unmodified design. The RTL in rtl/ was not changed.

Two survivors change the ports, and the bench now catches both. Without its first
stage, the core reset synchronizer (top draw 23) releases the core one edge early, and
s_axis_tready rises at the third clk_core edge after rst_core_n instead of the fourth.
The Fascia-ATTN Specification, section 5.2, releases the core two edges after the pin,
so the bench now requires s_axis_tready to stay low through the third edge. The staging
copy of the scale taken on every cycle except first_c (tile draw 100) is harmless in
lane 0, whose first valid key is always the group's first slot. In lane 7 at D = 1,
whose first key is the group's second to last slot, it picks up the next row's scale
when that row starts right after the last group. The feeder loads the row copy in the
cycle after the last slot is issued, so the new scale reaches the tile pins together
with bc_last. The new run scale_switch builds exactly that case twice, with pixel 255
of the first row weighing two opposite values. It is added to the bench runs of both
levels, so the tile's sign-off sees it too.

first_acc feeds only the enable of the normalizer's gate (attn_tile line 266), while
the accumulators open on first_pv (line 259). When first_acc is the only term of that
enable, the normalizer is idle, and the opening only shifts window and pending, which
the next last_acc reloads before done. At D = 255 the next group's first_acc falls within
the previous group's busy window, so first_acc is the only term once a row, for group 0.
Stuck at 0 therefore removes 8 of 2,919 openings in the workload run and saves power,
and the mutant run of this record proved it equivalent. Stuck at 1 opens the gate in
every cycle (34,983 openings). Neither changes a result.

DR-20 was not covered by the bench as it stood. In reset_core the wait for the release
(@ on a named event) resumed at once, because the event had fired at the previous
release. The STATUS read meant for the first cycle after the release therefore ran
about 1 ns after rst_core_n fell, and it checked only completion and pslverr. reset_both
read no STATUS after its resets. With a CFG_PENDING check added to that early read, six
reads of steps 44 to 51 of reset_core (seed 6) returned 0x00000002. Those reads complete
about 30 ns after the fall, within the 40 ns that the bound allows, so they are no
fault of the design. The bench now polls the release, and checks CFG_PENDING at these
points:

- in the first read after each release of reset_core (52 resets),
- in six further resets of reset_core whose configuration has been delivered
  (CFG_PENDING read 0) before the fall. Each has one read whose access phase starts 40
  to 51 ns after the fall, and one read after the release,
- in the first access after both resets, on the odd steps of reset_both (6 of 12).

All of these read 1, and both runs pass.

1 Survivors
===========

The survivors and what now covers each are listed in the following table. Openings are
clock pulses of the named gate in the workload run, or in the idle run where stated,
with the unmodified design second.

=====  ====  ==================================  ==========================================================
Draw   No.   Mutant                              Outcome and covering check
=====  ====  ==================================  ==========================================================
tile   1     u_max.waiting reset to 0            Not observable. waiting only matters before a lane's
                                                 first bc_first after reset, and the feeder always sends
                                                 bc_first on a group's first slot, ahead of its keys.
                                                 Openings unchanged.
tile   5     normalizer gate, rst_q for ~rst_q   Power only. Open in every cycle out of reset (34,888
                                                 against 2,919). No register behind the gate has a reset,
                                                 and res_data loads only on done. Workload power figure.
tile   92    first_acc stuck at 1                Power only, as above (34,983 against 2,919). Workload
                                                 power figure.
tile   95    root gate, rst_core_n for           Power only. Tile 0 is clocked while idle (4,812 against 96
             ~rst_core_n                         in the idle run). An idle tile with clk_en low skips a
                                                 core reset, but it already holds the reset state of every
                                                 control register that reaches a port. Idle power ratio
                                                 script.
tile   98    product gate, rst_q for ~rst_q      Power only (34,888 against 32,095). The product and value
                                                 registers follow operands that change only after key_p,
                                                 so they hold the same values at every key_d1 edge that
                                                 reads them. Workload power figure.
tile   100   scale staging on ~first_c           Caught by scale_switch (pixel 255 of the first row reads
                                                 0x27 for 0x64 and 0x64 for 0x1A). In u_tile0 alone it
                                                 stays unobservable.
top    22    u_spine.pending[2] inverted         Power only. run toggles on alternate idle cycles (2,406
                                                 cycles against 0 in the idle run, root openings of tiles
                                                 0 and 5 2,500 against 96). Idle power ratio script.
top    23    u_core_reset stage 0 not reset      Caught by the s_axis_tready check in every run (first
                                                 error at 106.196 ns).
top    92    u_tile0.rst_q stuck at 1            Not observable. The root gate stays open during the
                                                 36-cycle reset, and the spine's cleared strobes drain the
                                                 20-cycle pipeline before the release. The four-state reset
                                                 check is the check for it, as the normalizer's step
                                                 counter would keep an unknown start value.
top    94    u_tile5 pv slice gates always open  Power only (34,983 against 33,375 pv slice openings). The
                                                 accumulators read the slices only where the gated and
                                                 ungated registers hold the same products. Workload power
                                                 figure.
top    96    u_tile0.first_acc stuck at 0        Proved equivalent by the mutant run of this record. Only
                                                 8 fewer normalizer openings (2,911 against 2,919).
=====  ====  ==================================  ==========================================================

2 Commands and results
======================

The commands that were run and their results are listed in the following table. The
scratch runs used the sign-off bench's Verilator command on the scratch copy, with
+verilator+seed+1 as in the sign-off runs.

==============================================================================  ================================================
Command                                                                         Result
==============================================================================  ================================================
scratch bench, 11 runs, each fault in its drawn instance, earlier testbench     every run BENCH PASS; port signatures equal to
                                                                                the unmodified design except fault 23
scratch bench, same, every tile-draw fault in all eight tiles                   every run BENCH PASS, signatures equal
scratch bench, 11 runs on each fault, with --assert                             every run passes, no assertion fails
scratch bench, new testbench, 12 runs, no fault                                 every run BENCH PASS
scratch bench, new testbench, 12 runs, fault 23                                 every run BENCH FAIL (s_axis_tready at edge 3)
scratch bench, scale_switch on every fault                                      BENCH FAIL on fault 23 and on fault 100 in all
                                                                                tiles, BENCH PASS on the others
scratch bench, scale_switch, seeds 1 to 5 and 9, fault 100 in all tiles         BENCH FAIL at every seed, in both passes
scratch bench, reset_core and reset_both, seeds 1 to 5 and 9 to 11              BENCH PASS
scratch bench, 12 runs, unmodified RTL with ATTN_COLUMNS defined as 8           every run BENCH PASS
signoff run signoff/fascia_attn.toml --only mutants -j 4 --out                  PASS, 724 s, 29 of 30 and 18 of 20 caught; 23
/var/cache/fascia/mut_top (11 runs, before scale_switch)                        caught by the ready check (test=idle), 96
                                                                                proved equivalent, 22, 92 and 94 survive
signoff run signoff/attn_tile.toml --only mutants -j 4 --out                    PASS, 195 s, 28 of 30 and 17 of 20 caught (85%
/var/cache/fascia/mut_tile (workload and scale_switch)                          control, 80% in R11); 100 caught by
                                                                                scale_switch, 1, 5, 92, 95 and 98 survive
signoff run signoff/fascia_attn.toml --only mutants -j 4 --out                  PASS, 684 s, 29 of 30 and 18 of 20 caught (90%
/var/cache/fascia/mut_top2 (12 runs)                                            control, 85% in R14); 23 caught, 96 proved
                                                                                equivalent, 22, 92 and 94 survive
signoff run signoff/fascia_attn.toml --only bench -j 4 --out                    PASS, 16 of 16 items, 66 s,
/var/cache/fascia/bench_try                                                     bench_row_cycles=4358
signoff run signoff/attn_tile.toml --only bench -j 4 --out                      PASS, 5 of 5 items, 70 s
/var/cache/fascia/bench_try_tile
signoff run signoff/fascia_attn.toml --only gatesim -j 4 --out                  PASS, 24 of 24 items, 159 s
/var/cache/fascia/gatesim_try
signoff run signoff/attn_tile.toml --only gatesim -j 4 --out                    PASS, 4 of 4 items, 288 s
/var/cache/fascia/gatesim_try_tile
==============================================================================  ================================================

In the last bench check, reset_core simulated 146,409 cycles (132,272 in R14) in 6.1 s
with 60 resets, and scale_switch took 0.2 s. All twelve runs together took 18.4 s.

3 Not checked
=============

The openings and port signatures come from the faults applied by hand. The sign-off
mutant runs give only their verdicts on the same mutants. The power figures, the idle
power ratio script and the four-state reset check were not run on any fault, and the
openings in the table stand in for them. The bench's now_ps() returns whole nanoseconds
in Verilator 5.046 while $realtime keeps picoseconds, so the 40 ns read waits 31 ns for
its setup phase. The bench's other uses of now_ps() were not reviewed.
