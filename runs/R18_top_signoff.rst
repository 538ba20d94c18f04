===================================
R18 Top metal ECO and sign-off pass
===================================

The top's routed database was built again from the first ECO pass of run R16, with the
second ECO pass, the clock trim and a new metal ECO stage for the misses that run R16
left after the trim (make top-eco2 from commit 6590e5c, with the stage of commit dc926ed;
14 threads). Sign-off ran on the result with the stale pending rows removed (make
top-signoff JOBS=14 SIGNOFF_ARGS=--record at commit dc926ed).

Changes
=======

The second pass repeated run R16's (its extraction has the same size to the byte, and
the trim swapped the same nine cells). It was started by hand with the flow command of
make top-eco2 before the stages were renamed, so it wrote 5_2_route.odb, which was then
copied to 5_2_eco2.odb, the name that make top-eco2 now gives it; make top-trim, top-fix
and top-final then ran as committed. The trim now reads the second pass's database and
writes one of its own, and the new stage reads that (flow/fascia_attn/fix.tcl, make
top-fix) on the parasitics that the second pass extracted. It takes the misses one by
one.

- Clock pin slew on pclk. The leaf buffer of clknet_3_1__leaf_pclk stands in the spine
  at x 64.5 um and drives eleven u_regs registers about 40 um to the west (62.9 ps at SS
  in the flow, 61.3 ps at TT in sign-off). A BUFx12f now drives them from x 36.6 um.
- Slew at u_spine/g_pair[3].u_stage/mid_data[221] D, at the end of a 147 um net from a
  BUFx5 (324.9 ps at SS, the same in the flow and in sign-off). A BUFx4f half way along
  now drives both loads. The next nets stand at 307.7 ps and below and were left.
- Stream ports. Flat timing models the neighbour at 595 ps for setup into the block and
  at the block's largest insertion for hold at the outputs (401.2 ps at FF after the
  trim of run R16). The stage adds both as outside clocks beside the block's own
  constraints, at 595 ps and 406 ps, so that repair meets both. Setup repair swapped one
  cell's threshold voltage on the m_axis_tready path (-8.7 to +6.2 ps in the flow), and
  hold repair at an 8 ps margin added 966 buffers, most of them on the result stream
  outputs (-59.5 ps at FF in the flow, -40.7 ps in flat timing).
- Scan enable and the scan inputs stay free for hold repair, and their setup at the
  functional period is false in this session only, because sign-off holds scan_en at 0
  in the functional mode and times shift at 10 ns.

Routing
=======

The first attempt kept the wires of every net but the 486 whose pins or cells changed.
Its router passes left 631 and then 291 violations, and in the third pass it stopped
on a pin of an untouched net beside the new cells (DRT-1231 at u_loader/write_data[88]
SE) after 40 minutes. The stage now removes the wires of every signal net and keeps
those of the clock nets (FIX_REROUTE = signal), so that the clock arrivals that the two
passes and the trim balanced stay as they were. That route took 70 minutes and ended
with no violation. The flow's extraction after it gave the following figures.

=========================  ================  ================
Flow figure, ps            Before the stage  Routed
=========================  ================  ================
setup WNS, SS              -8.7              +10.6
hold WNS, FF               -59.5             +1.4
stream input setup, SS     -8.7              +10.6
stream output hold, FF     -59.5             +7.2
=========================  ================  ================

Sign-off
========

The first sign-off run on this database passed every check that had failed in run R16
and failed only on the pending rows that no longer matched a miss (hold, slew, clock
slew, routing). It was stopped during DRC, the rows were removed, and the run was
started again on the same database. Its verdict and figures are below.

The verdict was SIGNOFF PASS with 29 checks passed (not applicable: frozen, antenna,
rebuilt, faults, record), in 45 minutes, most of it in DRC and LVS. The lines below are
from its report, and its figures are in runs/signoff.csv.

::

    slack  setup/func/SS   0.045343 ns, s_axis_tvalid to u_loader/beat_valid D
    slack  hold/func/FF    0.003102 ns, u_feeder/g_query[7].entry_data[33] to
                           u_feeder/g_query[5].entry_data[71] SI
    clocks slew/func/TT    48.827 ps (at most 60), 0 of 5155 pins over
    clocks port_skew/func/SS/clk_core  0.020158 ns (at most 0.05555)
    electrical slew/func/SS  0 pins over, worst 0.3115 ns (at most 0.32)
    ir     drop/VDD 1.2052 %, drop/VSS 1.1711 % (at most 2.2)
    routing, drc, lvs      pass (0 opens, 0 shorts, 0 wires missing from the GDS)
    SIGNOFF PASS fascia_attn: 29 passed

The mutant check caught 29 of 30 of the full draw (96.7%) and 17 of 20 of the control
draw (85.0%, at least 70%). The draw is that of run R16, whose survivors run R15 of
the Fascia-ATTN Runs analysed. Control mutant 96 (u_tile0.first_acc stuck at 0) was
proved equivalent in run R16 and not in this run, so it counts as a survivor here.

The following table compares the figures with run R16's second pass and its trim.

=========================  ===================  ===================  ===================
Sign-off figure            R16, pass 2          R16, trimmed         R18
=========================  ===================  ===================  ===================
setup, SS                  +22.8 ps             +27.0 ps             +45.3 ps
hold, FF                   -24.6 ps (28 ends)   -11.3 ps (2 ends)    +3.1 ps
clock pin slew, TT         63.5 ps (10 pins)    61.3 ps (7 pins)     48.8 ps
signal slew, SS            324.9 ps (1 pin)     324.9 ps (1 pin)     311.5 ps
port skew, SS              33.2 ps              21.0 ps              20.2 ps
IR drop, VDD / VSS         1.21% / 1.17%        n/a                  1.21% / 1.17%
routing, DRC, LVS          pass                 fail (patches)       pass
verdict                    FAIL, 25 passed      FAIL, 23 passed      PASS, 29 passed
=========================  ===================  ===================  ===================

Own checks
==========

Flat timing, flat clock and the SLVT share ran on the sign-off run's netlists and
parasitics, and the scan shift of the top on the flow's final netlists.

===========================================  ==========================  ===============
Check                                        Result                      Limit
===========================================  ==========================  ===============
flat timing, setup SS / TT / FF              +10.6 / +170.2 / +247.8 ps  at least 0
flat timing, hold SS / TT / FF               +20.8 / +13.8 / +3.1 ps     at least 0
stream output hold SS / TT / FF              +142.6 / +69.5 / +26.3 ps   at least 0
insertion, clock pin to any sink             593.6 ps                    at most 595 ps
stream port registers, late at SS            554.4 to 579.3 ps           550 to 595 ps
balance skew across the block, SS / TT / FF  54.3 / 59.0 / 81.2 ps       at most 100 ps
balance skew within a tile, SS               48.5 ps                     at most 80 ps
tile insertion, block pin to any sink        316.5 ps                    at most 350 ps
SLVT share, tile / top                       0.33% / 0.35% of area       at most 32%
scan shift, top                              36 chains flush             every chain
===========================================  ==========================  ===============

The largest insertion is 593.6 ps at SS, 470.0 ps at TT and 401.7 ps at FF, and the
stream port registers arrive at 554.4 to 579.3, 420.3 to 443.9 and 344.5 to 365.5 ps
(late, with derate). The worst hold at FF, +3.1 ps in flat timing as in sign-off, is a
scan shift path of the feeder, u_feeder/g_query[7].entry_data[33] to the SI pin of
u_feeder/g_query[5].entry_data[71].

Power
=====

The idle and half-rate power ratios (make -j2 power-ratios) ran on the sign-off
netlists of the tile (run R17) and of the top, and on the top's SS parasitics. The top's
netlist and SPEF were copies taken from the first sign-off run of this database before
it was stopped; the netlist equals the second run's byte for byte, and the SPEF differs
only in its date line. Each activity file is a gate-level simulation of the bench run
named, with seed 1, counted over a window of whole rows after reset, with every one of
1,411,989 pins annotated from the simulation.

========  =====================  ============  ===============  =========  ============
Run       Window                 Cycles        Cells            Share      R13
========  =====================  ============  ===============  =========  ============
workload  6.187 to 30.418 us     21,790        113.511 mW       reference  113.893 mW
halfrate  10.182 to 29.539 us    17,408        57.911 mW        51.02%     51.01%
idle      0.705 to 4.041 us      3,000         3.467 mW         3.05%      3.03%
========  =====================  ============  ===============  =========  ============

The SRAMs draw 20.4 mW more in each run and are left out, as the requirements say. At
full load the tiles take 105.8 mW (93.2%) and the top's own 22,206 cells 7.8 mW; clock,
sequential and combinational cells take 21.5%, 25.0% and 51.5%, and leakage 2.1%. At
idle, leakage is 68.6% and the clock 26.3%. The report ends POWER RATIOS PASS (limits
15% and 60%). The split is new in this run. Before it, the script was run on four
edited copies of run R13's STA logs (the tile section removed, one top cell row
removed, a value made unreadable, an SRAM row added as a top cell), and each ended
POWER RATIOS FAIL with the cause named. The activity checksums of the hand-off were recorded again from these
files (scripts/handoff/activity.sha256).

Not run on this database
========================

The four-state reset, latency and toggle checks read the RTL and the synthesized
netlist, which this run did not change. The tile was not built again (its layout is
that of run R11, signed off in run R17). No clean-checkout rebuild of both levels was
run.
