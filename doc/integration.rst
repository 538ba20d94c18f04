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
LEF      Outline, signal pins and supply pins (section 7), obstructions on M1 to M9
Liberty  Timing views at SS, TT and FF, each written in a session of its own, in two
         files a corner: fascia_attn_CORNER.lib with the early clock-to-output
         arrival, for hold, and fascia_attn_CORNER_late.lib with the late one, for setup
netlist  Final Verilog netlist
SPEF     Extracted parasitics at each corner
SDC      The func and shift modes as sign-off timed them, fascia_attn.func.sdc and
         fascia_attn.shift.sdc, each read on its own
power    Idle and half-rate figures with the activity runs behind them (section 6)
=======  =============================================================================

The two SDC files hold the constraints that sign-off applied in each mode, written back
by OpenSTA, so they need no sign-off installation and no environment variable. Every
port delay counts from the register clock pin that sign-off took as the mean clock
arrival (section 5), the clocks are propagated, and in the func file scan_en and every
scan_in bit are held at 0. Times are in ps and capacitances in fF. Where that pin
differs between corners, a mode comes as one file a corner instead,
fascia_attn.MODE.CORNER.sdc, to be read with the same corner's Liberty and SPEF.
Sign-off also times recovery, removal and clock gating checks, which OpenSTA enables
outside the SDC, and it reads the ASAP7 sequential libraries with the condition of the
clock gates' falling arc removed.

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
both clocks running, which is 36 clk_core cycles and 4 pclk cycles, and the two need no
order between them.

At power-on, both clocks are started and both resets held low for at least 40 ns. They
may then be released in either order. s_axis_tready is high by the fourth clk_core edge
after rst_core_n rises, and an APB access completes by the fifth pclk edge after presetn
rises. WINDOW and SCALE are written if their reset values (D = 255, scale 0x0100) do not
suit, and rows may be streamed at once. The first row starts once the core holds its
configuration, which CFG_PENDING shows by reading 0. While the core is out of reset,
that takes at most 150 ns after the last write of WINDOW or SCALE.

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

4 Interfaces
============

4.1 Port budgets
----------------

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

Both streams follow AXI4-Stream. The shared buffer may leave gaps on any beat and the
vector unit may hold m_axis_tready low on any beat, but a result packet has no gap while
m_axis_tready stays high. A row
is 768 input beats and 256 output beats. At the full window, rows back to back are 4,358
clk_core cycles apart, so the shared buffer must deliver a row's 768 beats and the vector
unit take 256 beats within that time to sustain the rate. The half-rate power target is
taken with rows delivered at half that rate.

4.2 Registers
-------------

The APB slave follows APB3 without pprot and pstrb, and every access takes two pclk
cycles. Any access to an unmapped address ends with apb_pslverr high. A write of a
read-only register has no effect, and ends with apb_pslverr high up to release 1.1 and
low from release 1.2, so that a boot sequence may write every register with its reset
value. The registers are listed in the following table. Their fields, and
the transfer of WINDOW and SCALE into the core, are given in the Fascia-ATTN Interface,
section 4.

======  ======  ======  ==========  ===================================================
Offset  Name    Access  Reset       Contents
======  ======  ======  ==========  ===================================================
0x00    ID      RO      0x46410100  Identification, 0x46410101 from release 1.2
0x04    WINDOW  RW      0x000000FF  Window D in [7:0]
0x08    SCALE   RW      0x00000100  Logit scale in [15:0]
0x0C    STATUS  RO      0x00000001  CFG_PENDING in [0], BUSY in [1]
0x10    ROWS    RO      0x00000000  Result rows taken since the core reset, in [15:0]
0x14    ERRORS  RO      0x00000000  Framing errors since the core reset, in [15:0]
======  ======  ======  ==========  ===================================================

4.3 Latency
-----------

The group latency is at most 44 clk_core cycles, counted from the cycle in which key
8g+7 of group g leaves its SRAM to the cycle in which result pixel 8g+7 is written to
the result SRAM (Fascia-ATTN Specification, section 2.2).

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
them to the block's largest insertion at that corner. The block's stream timing assumes
that the neighbours arrive at these figures. A neighbour clocked d later costs d of
setup on the input stream and d of hold in the vector unit, and one clocked d earlier
costs d of hold on the input stream and d of setup in the vector unit.

The clock insertion of the final database (run R29 of the Fascia-ATTN Runs, the release
run of release 1.0.2) is given in the following table. Every figure is a late arrival
after the clk_core pin with the 5% OCV derate, read from the flat clock check's tree
files, and the port register figures cover all 294 stream port registers.

======  =================  ============================  ============================
Corner  Largest insertion  Port registers, minimum       Port registers, maximum
======  =================  ============================  ============================
SS      581.1 ps           560.3 ps                      581.1 ps
TT      441.8 ps           422.3 ps                      435.0 ps
FF      375.0 ps           337.5 ps                      359.1 ps
======  =================  ============================  ============================

The block's stream timing was checked with the neighbour at 595 ps at SS and at the
largest insertion at TT and FF, and it passes at every corner (worst stream output hold
+55.2 ps at FF, worst stream input setup +4.0 ps at SS).

6 Power and IR drop
===================

6.1 Power
---------

The power figures that go with the hand-off are listed in the following table. They are
standard-cell power on the final netlist with extracted parasitics, at SS, 0.63 V and
100 C, from the activity of the testbench runs named.

===============================  =============================  ========================  =====================
Figure                           Activity                       Target                    Final netlist
===============================  =============================  ========================  =====================
full load                        fascia_attn_tb +test=workload  reference                 113.4 mW
idle, clock running and no rows  fascia_attn_tb +test=idle      at most 15% of full load  3.05% of full load
rows at half the sustained rate  fascia_attn_tb +test=halfrate  at most 60% of full load  51.01% of full load
===============================  =============================  ========================  =====================

The figures are those of run R29, the release run of release 1.0.2. The SRAMs are left
out of these figures and draw 20.4 mW more in each run, by their Liberty view. At full
load the tiles take 93.1% of the standard-cell power, and clock, sequential and
combinational cells take 21.5%, 25.0% and 51.5%, with 2.1% of leakage. At half rate
the tiles take 92.3%. At idle, leakage is 68.6% and the clock 26.3% of the 3.45 mW.
The measurement windows are 3.34 us (idle), 19.36 us (half rate) and 24.23 us
(workload), and the activity of 1,411,342 pins is annotated in each; the STA annotated
99.84% of the cell pins of the analysis. Each activity file is the
toggle count of every net of the final netlists over the run's measurement window, in
a gate-level simulation of the bench run with seed 1, and is rebuilt byte for byte by
make power-ratios, with its checksum committed beside the hand-off scripts.

6.2 Supply feed
---------------

Each SRAM adds 3 mW while active, which counts in the IR analysis. The static drop limit
of 3% per rail is shared as 0.8% in the tile and 2.2% in the top. The analysis feeds the
top at the M9 straps, so the NPU must supply each rail at those points, and any drop in
the NPU's grid comes on top of the 3%. Every one of the 40 M9 straps of each rail is a
supply pin (section 7.3) that the NPU must feed. With every strap fed, the top's grid is
estimated at 1.21% on VDD and 1.17% on VSS. Fed only at every fourth strap, it drops
1.49% and 1.52% (Fascia-ATTN Specification, section 8.4.5).

The current at each strap is derived from the load currents of the Fascia-ATTN
Specification, section 8.4.1, and is not a measurement. Those loads are the IR
analysis's 150.7 mW at 0.63 V, which is 239.2 mA on each rail. Each tile takes
19.53 mA, each SRAM 8.82 mA, the spine cells 9.46 mA and the cells between the banks
2.89 mA. Each tile and SRAM current was spread evenly in x over its outline, the spine's
share of each tile column (1.00 to 3.00 mA) over that column, and the current of the
cells between the banks over x = 2.16 to 95.3 um. Every part was then split between the
two nearest straps of a rail in proportion to its distance from each, since the straps
run north to south over the whole core. The resulting currents per rail are given in
the following table.

==============  ==========================================  ==============
Straps          Position                                    Current, each
==============  ==========================================  ==============
9 VSS, 7 VDD    over the banks and the logic between them,  3.7 to 11.7 mA
                x below 95.3 um
1 VDD           westernmost, x = 8.56 to 10.16 um           13.6 mA
31 VSS, 32 VDD  over the tile rows and the spine, x above   3.0 to 5.6 mA
                95.3 um
40 of a rail    mean                                        5.98 mA
==============  ==========================================  ==============

A strap over the middle of a tile column carries 5.4 to 5.6 mA, and one over an SRAM
column, where two SRAMs take 17.6 mA in 16.72 um, about 11.7 mA. The westernmost VDD
strap stands over the column of u_r0 and u_r1 with no VDD strap west of it, so it takes
most of that column's current. The currents scale with the power drawn, and at the IR
analysis's load no strap carries more than 13.6 mA.

7 Outline, pins and layers
==========================

7.1 Outline
-----------

The die outline is 433.728 x 262.440 um, and the core is 429.408 x 258.120 um with its
lower left corner at (2.160, 2.160) um. The figures of this section are read from the
top database after global routing, and the LEF view holds the same outline and pin
shapes. Positions are in um from the lower left corner of the die.

7.2 Signal pins
---------------

The signal pins are placed as listed in the following table, at a pitch of two routing
tracks (0.096 um). Each pin is 0.024 um wide and reaches 0.240 um into the die from its
edge, and its position is that of its centre. Within a group the pins follow in the
order listed, from the lowest position, and every bus starts at bit 0.

=====  =====  ===================================================  ==================  =====
Edge   Layer  Group                                                Position            Count
=====  =====  ===================================================  ==================  =====
west   M4     m_axis_tdata[127:0], m_axis_tlast, m_axis_tvalid,    y 118.572 to        131
              m_axis_tready                                        131.052
west   M4     rst_core_n, clk_core                                 y 131.148, 131.244  2
west   M4     s_axis_tready, s_axis_tvalid, s_axis_tlast,          y 131.340 to        132
              s_axis_tuser, s_axis_tdata[127:0]                    143.916
south  M5     pclk, presetn, APB (77), scan_en, scan_in[35:32],    x 19.692 to 28.044  88
              scan_out[35:32]
south  M5     scan_in and scan_out of tiles 0 and 4                x 92.460 to 93.900  16
south  M5     scan_in and scan_out of tiles 1 and 5                x 179.148 to        16
                                                                   180.588
south  M5     scan_in and scan_out of tiles 2 and 6                x 263.724 to        16
                                                                   265.164
south  M5     scan_in and scan_out of tiles 3 and 7                x 348.300 to        16
                                                                   349.740
=====  =====  ===================================================  ==================  =====

The west pins are centred on the spine, between the two banks. The south group of
88 pins lies under the west pin channel of bank 1, in the order pclk, presetn,
apb_psel, apb_penable, apb_pwrite, apb_paddr, apb_pwdata, apb_prdata, apb_pready,
apb_pslverr and scan_en, then scan_in[35:32] and scan_out[35:32]. Each tile column's
chain ends lie in the channel west of that column, as scan_in[4t+3:4t] and
scan_out[4t+3:4t] of the lower tile t, then the same of the upper tile t+4.

7.3 Supply pins
---------------

The supply pins are the M9 straps of the power grid, which run north to south over the
whole core. They are listed in the following table. Each VDD strap follows its VSS
strap after a spacing of 1.6 um, so strap i (0 to 39) spans x = 5.36 + 10.8 i to
6.96 + 10.8 i um on VSS and 8.56 + 10.8 i to 10.16 + 10.8 i um on VDD.

====  =====  ======  =======  =====  ==================  ==================
Rail  Layer  Width   Pitch    Count  x                   y
====  =====  ======  =======  =====  ==================  ==================
VSS   M9     1.6 um  10.8 um  40     5.360 to 428.160    2.100 to 260.289
VDD   M9     1.6 um  10.8 um  40     8.560 to 431.360    2.151 to 260.340
====  =====  ======  =======  =====  ==================  ==================

7.4 Layers
----------

Signals are routed on M2 to M7 in the top and on M1 to M5 inside the tiles. The cell
rails are on M1 and M2, and the power straps on M5 to M9 over the whole core, M8 and M9
included. The LEF therefore obstructs every layer from M1 to M9, and the
threshold voltage implant layers, over the whole die, and the NPU routes no signal over
the block. Each pin shape lies in an opening of the obstruction on its own layer, grown
by that layer's spacing (0.024 um on M4 and M5, 1.0 um around the M9 supply straps), so
that a wire on the pin keeps its spacing to the obstruction. On the pin layers the
obstruction carries DESIGNRULEWIDTH, the layer's minimum width, because the block's own
metal within reach of its edge and its pins is of minimum width or is a pin itself. A
router that reads the obstruction as wide metal would otherwise ask the wide-metal
spacing (0.072 um on M4 and M5) of a wire on a pin. The flow checks the claim on the
block's GDS when it writes the LEF.

8 Scan
======

The block has 36 scan chains on scan_in[35:0] and scan_out[35:0]. Bits [4t+3:4t] are
the four chains of tile t, bits [34:32] the top's clk_core chains and bit 35 its pclk
chain. In shift mode scan_en is 1, both resets are held high and both clocks run at
100 MHz. The reset synchronizers and the three flops with an asynchronous clear are not
scanned and hold their state while shifting.

The chains are listed in the following table, with their flop counts from the chain
files of the stitched tile and top. The scan flops (SDFHx1) have only an inverted
output, so a chain with an odd number of flops delivers its scan_in data inverted at
scan_out. The top joins each tile's chains to its own ports through buffers alone, so a
tile chain keeps the polarity that it has in the tile.

=====================  ==================  ========  =====  ===========
Chain                  scan_in, scan_out   Clock     Flops  At scan_out
=====================  ==================  ========  =====  ===========
tile t, chain 0        [4t]                clk_core  917    inverted
tile t, chain 1        [4t+1]              clk_core  917    inverted
tile t, chain 2        [4t+2]              clk_core  916    true
tile t, chain 3        [4t+3]              clk_core  916    true
top                    [32]                clk_core  1,680  true
top                    [33]                clk_core  1,680  true
top                    [34]                clk_core  1,680  true
top                    [35]                pclk      108    true
=====================  ==================  ========  =====  ===========

Each of the eight tiles (t = 0 to 7) holds 3,666 scan flops, and the top 5,148 of its
own, which makes 34,476 in the block. The longest chain has 1,680 flops, so a pattern
takes 1,680 shift cycles, 16.8 us at 100 MHz. The 16 chains that end inverted are those
on bits 4t and 4t+1.

9 Open items
============

Both levels pass the sign-off command in full with --release in run R29 of the
Fascia-ATTN Runs, the release run of release 1.0.2, and no sign-off item is open. The
following items remain open for the hand-off; the Fascia-ATTN Release Notes, section 4,
give each with its reason.

- The SRAMs are the platform's fakeram_256x128 models with typical timing views only,
  so every path that touches them is an estimate, and their power (20.4 mW in each
  bench run) is what their Liberty view states. The NPU's own SRAMs replace them.
- The power figures of section 6.1 are standard-cell power from zero-delay gate-level
  simulation of bench runs on the final netlists (run R29), without glitch power. No
  silicon figure exists.
- The committed LEF and Liberty views equal the built ones byte for byte (run R29), and
  sign-off's rebuilt check passed on them. The netlists, SPEF and GDS are not committed
  and come from the build and the hand-off folder, whose manifest gives their checksums.
