=============================
Fascia-ATTN Integration Notes
=============================

1 Block
=======

Fascia-ATTN is the attention engine of the depth NPU, delivered as one hardened block
(fascia_attn) that holds eight hardened tiles and eight SRAMs. The NPU provides two
clocks and two resets, an input stream from its shared buffer, a result stream to the
vector unit and an APB port. The function, the numerics and the register map are given
in the Fascia-ATTN Specification and the Fascia-ATTN Interface. The hand-off views are
listed in the following table.

=======  =============================================================================
View     Contents
=======  =============================================================================
GDS      fascia_attn with its tiles and SRAMs
LEF      Outline, signal pins (section 7), supply pins on M9, obstructions on M1 to M9
Liberty  Timing views at SS, TT and FF, each written in a session of its own
netlist  Final Verilog netlist
SPEF     Extracted parasitics at each corner
SDC      Constraints of the func and shift modes
power    Idle and half-rate figures with the activity runs behind them (section 6)
=======  =============================================================================

2 Clocks
========

The NPU provides the clocks listed in the following table. They are asynchronous to each
other, and the block synchronizes every crossing itself.

========  =======  =======  =================  ================  =====================
Clock     func     shift    Setup uncertainty  Hold uncertainty  Drives
========  =======  =======  =================  ================  =====================
clk_core  900 MHz  100 MHz  33 ps              8 ps              streams, SRAMs, tiles
pclk      100 MHz  100 MHz  300 ps             8 ps              APB registers
========  =======  =======  =================  ================  =====================

The block's timing assumes the uncertainties above, so jitter and the NPU's own
variation at the clk_core pin must fit within them.

3 Resets
========

rst_core_n resets the clk_core domain and presetn the pclk domain. Both are active low.
Each may fall at any time, asynchronously, and each may rise asynchronously as well,
since the block synchronizes the release. Each must stay low for at least 40 ns with
both clocks running, and the two need no order between them.

At power-on, both clocks are started and both resets held low for at least 40 ns. They
may then be released in either order. WINDOW and SCALE are written if their reset values
(D = 255, scale 0x0100) do not suit, and rows may be streamed at once. The first row
starts once the core holds its configuration, which CFG_PENDING shows by reading 0.

A core reset alone drops every row in flight. The shared buffer must then restart at a
row boundary, with s_axis_tuser on Q pixel 0, because the block discards beats until it
sees one. A result packet in flight ends without tlast, so the vector unit must accept a
cut packet or be reset with the block. Rows start again only after the block has fetched
its configuration over the clock crossing, which needs pclk running and presetn high. An
APB reset alone returns WINDOW and SCALE to their reset values, and software must write
them again. The outcome at every port is given in the Fascia-ATTN Interface, sections 5
and 7.

The reset reaches the handshake flops within one clk_core period, so the NPU must not
rely on the outcome of a transfer at the first clock edge after a reset falls.

4 Stream and APB budgets
========================

The port budgets are given in the following table. Each counts from the mean clock
arrival at the block's port registers (section 5). A maximum delay is the share of the
cycle that the NPU takes outside the block, and the minimum of 0 means that the NPU
holds its data until the clock edge at those registers.

=============  ============================  ================  ===========  ============
Interface      Ports                         Neighbour         Input delay  Output delay
=============  ============================  ================  ===========  ============
input stream   s_axis_tdata, s_axis_tvalid,  shared buffer,    0 to 500 ps  0 to 500 ps
               s_axis_tlast, s_axis_tuser,   across a channel
               s_axis_tready
result stream  m_axis_tdata, m_axis_tvalid,  vector unit       0 to 445 ps  0 to 445 ps
               m_axis_tlast, m_axis_tready
APB            every apb port                APB bridge        0 to 4.5 ns  0 to 4.5 ns
=============  ============================  ================  ===========  ============

Both streams follow AXI4-Stream, with back-pressure and gaps allowed on any beat. A row
is 768 input beats and 256 output beats. At the full window, rows back to back are 4,358
clk_core cycles apart, so the shared buffer must deliver a row's 768 beats and the vector
unit take 256 beats within that time to sustain the rate. The half-rate power target is
taken with rows delivered at half that rate.

5 Port register clock arrival
=============================

The result stream lands in the vector unit without synchronizers, so the clocks on both
sides of each stream must match. Every sink of the block is clocked at most 595 ps after
its clk_core pin at the slow corner, on late arrival with the 5% OCV derate. Read the
same way, the clock of the block's stream port registers arrives between 550 ps and
595 ps after the pin, with a target mean of 572 ps. Their early arrival stays at or
above about 497 ps, so the skew against a neighbour at 595 ps stays at or below about
97 ps.

The NPU must balance the shared buffer's registers at the input stream and the vector
unit's registers at the result stream to the same figure of 595 ps, taken from the point
that drives the block's clk_core pin, at the slow corner. At the fast corner it balances
them to the block's maximum insertion delay at that corner, which the hand-off gives
together with the measured arrival of the port registers at both corners. The block's
stream timing assumes that the neighbours arrive at these figures. A neighbour clocked d
later costs d of setup on the input stream and d of hold in the vector unit, and one
clocked d earlier costs d of hold on the input stream and d of setup in the vector unit.

6 Power and IR drop
===================

The power figures that go with the hand-off are listed in the following table. They are
standard-cell power on the final netlist with extracted parasitics, at SS, 0.63 V and
100 C, from the activity of the testbench runs named. None has been measured yet, and
the estimates are from planning.

===============================  =============================  ========================  =================
Figure                           Activity                       Target                    Estimate
===============================  =============================  ========================  =================
full load                        fascia_attn_tb +test=workload  reference                 about 57 mW
idle, clock running and no rows  fascia_attn_tb +test=idle      at most 15% of full load  leakage below 12%
rows at half the sustained rate  fascia_attn_tb +test=halfrate  at most 60% of full load  about 57.5%
===============================  =============================  ========================  =================

Each SRAM adds 3 mW while active, which counts in the IR analysis. The static drop limit
of 3% per rail is shared as 0.8% in the tile and 2.2% in the top. The analysis feeds the
top at the M9 straps under the NPU's bump pads, so the NPU must supply each rail at
those points. Any drop in the NPU's grid comes on top of the 3%. The M9 straps are
1.6 um wide at a pitch of 10.8 um over the whole core, 40 for each rail, and every one
of them is a supply pin that the NPU must feed (Fascia-ATTN Specification, section
8.4.5).

7 Outline, pins and layers
==========================

The die outline is 439.938 x 258.660 um, with the core at 435.618 x 254.340 um, as
placed in run R05 of the Fascia-ATTN Runs. The signal pins are placed as listed in the
following table, at a pitch of two routing tracks (0.096 um). Positions are in um from
the lower left corner of the die.

=====  =====  ==================================================  ================  =====
Edge   Layer  Pins                                                Position          Count
=====  =====  ==================================================  ================  =====
west   M4     input stream (132), result stream (131), clk_core,  y 116.7 to 142.0  265
              rst_core_n, centred on the spine
south  M5     APB (77), pclk, presetn, scan_en, scan_in[35:32],   x 19.7 to 28.0    88
              scan_out[35:32]
south  M5     scan_in[31:0] and scan_out[31:0], in the channel    x 95.5 to 355.9   64
              west of each tile column
=====  =====  ==================================================  ================  =====

Signals are routed from M1 to M7 inside the block, and M8 and M9 carry its power grid
over the whole core. The block therefore uses every layer, and the NPU routes no signal
over it.

8 Scan
======

The block has 36 scan chains on scan_in[35:0] and scan_out[35:0]. Bits [4t+3:4t] are
the four chains of tile t, bits [34:32] the top's clk_core chains and bit 35 its pclk
chain. In shift mode scan_en is 1, both resets are held high and both clocks run at
100 MHz. The scan flops have only an inverted output, so a bit leaves a chain inverted
when the chain has an odd number of flops. The chain lengths go with the hand-off once
the chains are stitched.
