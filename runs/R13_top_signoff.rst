=============================
R13 Top's first sign-off run
=============================

The routed top of run R12 was finished (fill, extraction, GDS with the tile's layout of
run R11) and signed off in full with signoff run signoff/fascia_attn.toml -j 10 --record
(make top-signoff, commit c8cf408). The tile's views and GDS are those of run R11. The
project's own checks ran beside it on the run's netlists and parasitics.

Checks
======

The run took 50 minutes, most of it in DRC (234 windows). The verdict was SIGNOFF FAIL
with 21 checks passed, among them bench, gatesim (22 items, from random starts and all
ones), coverage, mutants, equiv, rtl, routing, drc (no violation beyond the stock
markers), levels (the tile's run R11), power, sdc, constrained, exceptions, corners,
placement and grid; record wrote 14 figures to runs/signoff.csv. The misses are listed in the following table. Crossings
and structure failed in this run for want of configuration entries, and passed with
them in runs of their own (--only crossings, --only structure), so they are not misses
of the design.

============  ==========================================================================
Check         Miss
============  ==========================================================================
slack         hold -3.7 ps at FF on one endpoint (u_feeder/row_scale[3] to
              u_spine/g_pair[0].u_stage/mid_scale[3]) in both modes; setup passes
electrical    slew over 320 ps at 160 pins at SS, worst 621.5 ps at a spine stage's data
              input (u_spine/g_pair[3].u_stage/mid_data[247])
clocks        stream port registers up to 112.0 ps from their mean at SS (limit 55.6
              ps, 34 of 294 over), and clock pin slew 70.7 ps at TT at 6 pins (limit 60)
ir            drop 10.1% on VDD and 13.8% on VSS (limit 2.2%), at the delay buffers of a
              north SRAM's clock, which stand beside its pin at the die's edge
lvs           5 shorts between top nets and the inside of four tiles
macros        the routed tile's LEF differs from the one the top was made with in the
              obstructions of 11 layers
============  ==========================================================================

The run's main figures are given in the following table.

=========================  ==========================================
Figure                     Value
=========================  ==========================================
setup slack                +37.9 ps (SS)
hold slack                 -3.7 ps (FF, one endpoint)
clock skew, top registers  166.3 ps
mean clock latency         588.9 ps
port skew                  112.0 ps
clock pin slew             70.7 ps (TT)
power (workload)           151.2 mW, with the tiles and the SRAMs
IR drop                    13.8%
utilization                83.5%
placed cells               24,301 own, 343,313 at all levels
mutants caught             93.3% all, 85.0% control
DRC, router violations     0, 0
=========================  ==========================================

The LVS shorts and the LEF difference have one cause. The top was placed and routed on
the placed tile's abstract (flow/fascia_attn/flow.mk copies the LEF beside the placed
views), and its obstructions leave metal open that the routed tile uses. The top must be
built on the routed tile's LEF.

The slew, port skew and IR misses follow from the crowded spine and from a clock balance
that was made on placement estimates (run R12). The SRAM clock buffers were placed by
clock_balance.tcl at the SRAM's clock pin, on the die's north and south edges, outside
the reach of the core grid's straps.

Own checks
==========

The own checks read the run's netlist and parasitics (build/signoff/fascia_attn.full).

===============  ======================================================================
Check            Result
===============  ======================================================================
slvt-share       PASS: tile 0.27% of cells, top 0.57% (limit 32%)
flat-clock       FAIL: insertion 691.2 ps (limit 595), block skew 241.1 ps (limit 100),
                 top's share to the tile pins 349 to 363 ps (limit 245), skew within a
                 tile 87.6 ps with OCV both ways (limit 80; late arrivals alone 55.3 ps),
                 no stream port register inside 550 to 595 ps (468 to 643 ps)
scan-shift-top   PASS: 36 chains, 2,192 shift cycles, on the final netlists
flat-timing      FAIL: SS met (setup +46.7 ps, hold +28.2 ps, stream ports met against
                 the external clock at 595 ps); hold on the stream output m_axis_tvalid
                 against the external clock at the block's own largest insertion
                 -75.3 ps at TT and -82.2 ps at FF; setup +159.8 ps at TT and +248.8 ps
                 at FF
power-ratios     PASS: idle 3.03% and half-rate 51.01% of full load (3.45, 58.09 and
                 113.89 mW of standard-cell power at SS), 99.84% of pins annotated
===============  ======================================================================

The stream output's hold miss at TT and FF follows from the clock spread: the external
clock there takes the block's largest insertion, which the spine's late registers set,
while m_axis_tvalid leaves a register clocked well before them.

The tile's own figures pass in the flat run: insertion from its pin 315 to 317 ps (limit
350) and shared path 44 to 47 ps (limit 80).
