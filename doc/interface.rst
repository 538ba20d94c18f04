=====================
Fascia-ATTN Interface
=====================

1 Ports
=======

Fascia-ATTN has two clock domains. The streams run on clk_core at 900 MHz, and the APB
registers on pclk at 100 MHz, asynchronous to it. The ports of fascia_attn are listed in
the following table. Every stream and APB output leaves a flop, and every stream input
is captured in a flop at the boundary, except m_axis_tready, which drives the output
stage's load enable directly.

=============  ===  =====  ========  ===============================================================
Port           Dir  Width  Clock     Description
=============  ===  =====  ========  ===============================================================
clk_core       in   1                Core clock, 900 MHz
rst_core_n     in   1      async     Core reset, active low
pclk           in   1                APB clock, 100 MHz
presetn        in   1      async     APB reset, active low
s_axis_tdata   in   128    clk_core  One pixel, channel c at [8c+7:8c]
s_axis_tvalid  in   1      clk_core  Beat valid
s_axis_tlast   in   1      clk_core  Last beat (pixel 255) of a Q, K or V packet
s_axis_tuser   in   1      clk_core  First beat of a row (Q pixel 0), low on every other beat
s_axis_tready  out  1      clk_core  Loader ready, from a flop with asynchronous clear
m_axis_tdata   out  128    clk_core  One result pixel, channel c at [8c+7:8c]
m_axis_tvalid  out  1      clk_core  Beat valid, from a flop with asynchronous clear
m_axis_tlast   out  1      clk_core  Last beat (pixel 255) of a result row
m_axis_tready  in   1      clk_core  Receiver ready
apb_psel       in   1      pclk      Select
apb_penable    in   1      pclk      Access phase
apb_pwrite     in   1      pclk      Write when high, read when low
apb_paddr      in   8      pclk      Byte address of a 32-bit register
apb_pwdata     in   32     pclk      Write data
apb_prdata     out  32     pclk      Read data
apb_pready     out  1      pclk      Ready, from a flop with asynchronous clear
apb_pslverr    out  1      pclk      Error response
scan_en        in   1      both      Shift enable, also the test enable of every clock gate
scan_in        in   36     both      Chain inputs. Bits [4t+3:4t] feed tile t, [34:32] the top's
                                     clk_core chains and [35] its pclk chain.
scan_out       out  36     both      Chain outputs in the same order. Tied to 0 in the RTL until the
                                     chains are stitched.
=============  ===  =====  ========  ===============================================================

The port budgets are given in the Fascia-ATTN Specification, section 6. The scan ports
are used in shift mode only, with both clocks at 10 ns.

2 Input stream
==============

2.1 Format
----------

A beat carries one pixel, with channel c (0 to 15) as a signed INT8 at
s_axis_tdata[8c+7:8c]. A row is sent as three packets of 256 beats, pixel 0 first, in
the order given in the following table.

======  ==============================  ====================  ======================
Packet  Contents                        s_axis_tuser          s_axis_tlast
======  ==============================  ====================  ======================
Q       left pixels 0 to 255 (queries)  high on pixel 0 only  high on pixel 255 only
K       right pixels 0 to 255 (keys)    low                   high on pixel 255 only
V       right pixels 0 to 255 (values)  low                   high on pixel 255 only
======  ==============================  ====================  ======================

2.2 Handshake
-------------

A beat is taken at a rising edge of clk_core at which s_axis_tvalid and s_axis_tready
are both high. The sender must hold tvalid, tdata, tlast and tuser until the beat is
taken, and may leave gaps with tvalid low anywhere, inside a packet too. A gap is never
an error, and the loader waits for the next beat without limit.

s_axis_tready comes from a flop and does not depend on s_axis_tvalid in the same cycle.
It is high whenever the loader owns a bank that is not yet full, whether it is synced or
hunting, and may be high with no beat offered. It may also be low for one cycle after a
row is dropped on V pixel 254 or 255 while the other bank is full. It is low while neither bank is free for
filling, while rst_core_n is asserted, and for a few cycles after its release (section
5).

2.3 Framing
-----------

The loader is synced or hunting, and it hunts after every core reset and after every
framing error. Each beat that is taken is checked in the following order.

1. While hunting, a beat with tuser low is discarded. A beat with tuser high ends the
   hunt and is taken as Q pixel 0 of a new row.
2. While synced, tuser high on any beat other than Q pixel 0 is an error. The partial
   row is dropped, and the beat is taken as Q pixel 0 of a new row.
3. While synced, tuser low on Q pixel 0 is an error. The beat is discarded and the
   loader hunts.
4. A beat taken into a row with tlast high on a pixel other than 255, or with tlast low
   on pixel 255, is an error. The row is dropped and the loader hunts.

Each error adds one to ERRORS. A beat with tuser and tlast both high in mid-packet
breaks rules 2 and 4 and adds two, and the new row that it started is dropped at once.
While hunting, such a beat breaks rule 4 only and adds one. Beats discarded while
hunting add nothing. A dropped row leaves its bank free for the next row and produces no
result packet, and the bank order of later rows is unchanged.

3 Output stream
===============

Every row that was received complete leaves as one packet of 256 beats, pixel 0 first,
with m_axis_tlast high on pixel 255 only. A beat carries the results of one pixel, with
channel c as a signed INT8 at m_axis_tdata[8c+7:8c]. Rows leave in the order in which
their V packets were completed.

A beat is taken at a rising edge of clk_core at which m_axis_tvalid and m_axis_tready
are both high. Once m_axis_tvalid is high, it stays high with tdata and tlast unchanged
until the beat is taken, except at a core reset. While m_axis_tready stays high, one
beat leaves every cycle until the end of the packet, also in the cycles right after
m_axis_tready rises again, and the next packet may start in the cycle after.
m_axis_tready may stay low for any number of cycles, and no result is lost. m_axis_tdata
and m_axis_tlast carry no meaning while m_axis_tvalid is low. ROWS counts a row when its
last beat is taken. A row that starts as soon as its V packet is complete, with the
previous packet taken, offers its first result beat at the (N + 43)th clk_core edge
after the edge that takes its last V beat, N as in the Fascia-ATTN Specification,
section 2.1. m_axis_tvalid rises at the edge before, so a receiver with m_axis_tready
high takes the beat at that edge.

4 APB registers
===============

4.1 Access
----------

The slave follows the APB3 protocol without pprot and pstrb. An access has a setup phase
(apb_psel high, apb_penable low) and an access phase (both high). Out of reset,
apb_pready is high in the first cycle of the access phase, so every access takes two
pclk cycles. apb_prdata and apb_pslverr are valid in the cycle with apb_pready high, and
a write takes effect at the pclk edge that ends the access. apb_paddr is the byte
address of a 32-bit register. An address that is not in the map, including every address
with apb_paddr[1:0] other than 0, is unmapped. The responses are given in the following
table.

===================================  ====================  ==============  ===============================================
Access                               apb_pslverr           apb_prdata      Effect
===================================  ====================  ==============  ===============================================
read of a mapped register            0                     register value  none
write of WINDOW or SCALE             0                     0               register written, configuration transfer marked
write of ID, STATUS, ROWS or ERRORS  1 up to release 1.1,  0               none
                                     0 from release 1.2
read of an unmapped address          1                     0               none
write of an unmapped address         1                     0               none
===================================  ====================  ==============  ===============================================

Release 1.2, a metal-only ECO of release 1.1, changes the response to a write of a
read-only register and the ID value (section 4.2). An SoC boot sequence writes every
register of the block with its reset value, on an APB fabric that takes SLVERR as a bus
fault, so from release 1.2 a write of ID, STATUS, ROWS or ERRORS completes with
apb_pslverr low. It still has no effect and marks no configuration transfer. Unmapped
addresses answer with apb_pslverr high in every release. Software identifies the block by
ID[31:16] and the release by ID[15:0].

4.2 Register map
----------------

The registers are listed in the following table. Reserved bits are ignored on writes and
read as 0.

======  ======  ======  ==========  ======================================
Offset  Name    Access  Reset       Description
======  ======  ======  ==========  ======================================
0x00    ID      RO      0x46410100  Identification (0x46410101 from release 1.2)
0x04    WINDOW  RW      0x000000FF  Window D
0x08    SCALE   RW      0x00000100  Logit scale
0x0C    STATUS  RO      0x00000001  Configuration and core status
0x10    ROWS    RO      0x00000000  Result rows taken since the core reset
0x14    ERRORS  RO      0x00000000  Framing errors since the core reset
======  ======  ======  ==========  ======================================

The fields are listed in the following table.

========  =======  ===========  ======  ==========  ======================================================
Register  Bits     Field        Access  Reset       Description
========  =======  ===========  ======  ==========  ======================================================
ID        [31:16]  PART         RO      0x4641      Identifies the block in every release
ID        [15:0]   REVISION     RO      0x0100      0x0100 up to release 1.1, 0x0101 from release 1.2
WINDOW    [7:0]    D            RW      0xFF        Query i attends to keys j with 0 <= i - j <= D.
WINDOW    [31:8]                RO      0           Reserved
SCALE     [15:0]   SCALE        RW      0x0100      Unsigned scale of the dot product, value SCALE / 2^16
                                                    (Fascia-ATTN Specification, section 3)
SCALE     [31:16]               RO      0           Reserved
STATUS    [0]      CFG_PENDING  RO      1           A configuration transfer is pending or in flight
                                                    (section 4.4).
STATUS    [1]      BUSY         RO      0           At the last status snapshot, a row had started and its
                                                    result packet had not been taken completely.
STATUS    [31:2]                RO      0           Reserved
ROWS      [15:0]   ROWS         RO      0           Result packets taken completely since the core reset,
                                                    wrapping at 0xFFFF to 0
ROWS      [31:16]               RO      0           Reserved
ERRORS    [15:0]   ERRORS       RO      0           Framing errors since the core reset, saturating at
                                                    0xFFFF
ERRORS    [31:16]               RO      0           Reserved
========  =======  ===========  ======  ==========  ======================================================

4.3 Configuration transfer
--------------------------

WINDOW and SCALE reach the core together in a configuration transfer. A write of either
register marks a transfer. If none is in flight, it starts at once and carries the
values that both registers hold at its start. A write while a transfer is in flight
marks one more, which starts when the current one has ended, so several writes during
one transfer lead to exactly one further transfer. The core keeps the values of the last
transfer that it has taken, and every row copies them at its start and uses them for all
its groups. A running row never changes its copy.

4.4 CFG_PENDING
---------------

CFG_PENDING is set by a write of WINDOW or SCALE, by the release of presetn and by the
core's request. rst_core_n raises that request, and the core holds it until it has taken
a transfer after the release. It reads 0 once the core has taken a transfer that started
after the last of these. While the core is out of reset, this takes at most 150 ns from
the last write. A transfer needs up to one pclk cycle to start, three clk_core cycles to
reach the core and three pclk cycles for the acknowledge to return, about 45 ns, and its
return to idle takes as long again. A write just after a transfer started waits for that
one to end, so about 135 ns pass at most. After the release of either reset, with the
other reset high and both clocks running, it reads 0 within 200 ns, unless a write
follows. The reset synchronizer takes up to two cycles of its clock and the close of a
handshake that the reset left open up to about 45 ns, ahead of one transfer and its
return to idle, so about 155 ns pass at most.

4.5 Status snapshot
-------------------

The core sends BUSY, ROWS and ERRORS to pclk together in a status transfer that repeats
continuously. The pclk copies of all three load at one pclk edge, so they always belong
to one snapshot. The core's snapshot register has no reset and loads only when the core
raises a request, so its data stay stable while the pclk side may still take them, also
through a core reset. A change in the core appears in the registers within 200 ns,
because a status round takes at most six pclk and seven clk_core cycles (68 ns), and a
change that just misses a snapshot waits for the next one.

5 Resets at the ports
=====================

5.1 Assertion
-------------

No transfer completes on a port at a clock edge after the fall of the reset behind it.
s_axis_tready and m_axis_tvalid fall at once with rst_core_n, and apb_pready with
presetn, through their asynchronous clears. In silicon the fall reaches those flops
within one clk_core period, the bound that the constraints set, so the outcome of a
transfer at the first edge after the fall is not defined. Each reset must be held low
for at least 40 ns with both clocks running (Fascia-ATTN Specification, section 5.3).
The ports in each reset are given in the following table.

==================  ===========================================  ===================================
Port or register    While rst_core_n is low                      While presetn is low
==================  ===========================================  ===================================
s_axis_tready       low                                          unaffected
m_axis_tvalid       Low. A packet in flight ends without tlast,  unaffected
                    and its remaining beats are lost.
apb_pready          unaffected                                   Low. An access in progress does not
                                                                 complete.
ID, WINDOW, SCALE   unaffected                                   reset values
CFG_PENDING         1 within 40 ns of the fall, set by the       1
                    core's request
BUSY, ROWS, ERRORS  the last snapshot, or the one in flight at    reset values
                    the fall
==================  ===========================================  ===================================

5.2 Release and first access
----------------------------

The first access after each reset has the outcomes listed in the following table.

==========  =======  ================================================================================
After       Port     Outcome
==========  =======  ================================================================================
rst_core_n  s_axis   s_axis_tready is high by the fourth clk_core edge after rst_core_n rises. A beat
                     offered earlier waits. The loader hunts, so beats are discarded until one with
                     tuser high.
rst_core_n  m_axis   m_axis_tvalid stays low until the first row after the reset has been received
                     and computed. No row starts until the core has taken a configuration transfer,
                     which needs pclk running and presetn high.
rst_core_n  APB      Unaffected in every cycle. CFG_PENDING reads 1 until the core has its
                     configuration. From the first snapshot after the release, BUSY, ROWS and ERRORS
                     read 0.
presetn     APB      An access that finds the slave in reset is held with apb_pready low, and
                     completes as a normal access by the fifth pclk edge after presetn rises.
                     Registers read their reset values, and BUSY, ROWS and ERRORS show the core's
                     values from the first snapshot after the release.
presetn     streams  Unaffected in every cycle. Rows that start before the transfer of the reset
                     values completes use the core's earlier configuration.
==========  =======  ================================================================================

6 Tile ports
============

6.1 Ports
---------

The ports of attn_tile are listed in the following table. Every input except clk_en is
captured by a register next to its pin, and every output leaves a register.

==========  ===  =====  ========  ==============================================================
Port        Dir  Width  Clock     Description
==========  ===  =====  ========  ==============================================================
clk_core    in   1                Core clock, through the root clock gate
clk_en      in   1      clk_core  Enable of the root clock gate, not registered in the tile
rst_core_n  in   1      clk_core  Synchronous reset from the top's synchronizer, active low
bc_data     in   256    clk_core  In a key slot, [127:0] holds K pixel j and [255:128] V pixel
                                  j. In a query cycle, [127:0] holds the query of the pair's
                                  even lane and [255:128] that of its odd lane.
bc_key      in   1      clk_core  The slot is a valid key for this lane (slot valid and lane
                                  mask).
bc_first    in   1      clk_core  First bus cycle of a group's key slots, the same for every
                                  lane
bc_last     in   1      clk_core  Last bus cycle of a group's key slots, the same for every lane
bc_qload    in   1      clk_core  This lane's query is on the bus.
bc_qhalf    in   1      clk_core  Half of bc_data that holds the query, 0 for [127:0] and 1 for
                                  [255:128]. Tied at the top to the lane's parity (k mod 2).
cfg_scale   in   16     clk_core  Row copy of the scale
res_data    out  128    clk_core  The lane's 16 results, channel c at [8c+7:8c]
res_valid   out  1      clk_core  One-cycle pulse for each group
scan_en     in   1      clk_core  Shift enable, also the test enable of every clock gate
scan_in     in   4      clk_core  Chain inputs, unread in the RTL
scan_out    out  4      clk_core  Chain outputs, tied to 0 in the RTL
==========  ===  =====  ========  ==============================================================

Every tile pin has 45% of the clk_core period (500 ps) inside the tile and 55% (611 ps)
in the top. clk_en is timed by the clock-gating check of the root gate, since a register
behind that gate could never see it rise.

6.2 Broadcast
-------------

The bus carries query cycles and key slots, as given in the following table. Lane k is
tile u_tile<k>, and a cycle that is neither is idle with every strobe low.

======================  ============================  ===========================  ===========  ====================
Cycle                   bc_data                       bc_qload and bc_qhalf        bc_key       bc_first and bc_last
======================  ============================  ===========================  ===========  ====================
query cycle n (0 to 3)  queries of lanes 2n and 2n+1  qload high for lanes 2n and  0            0
                                                      2n+1, qhalf tied to k mod 2
key slot j              K and V of pixel j            0                            lane's mask  on the group's first
                                                                                                and last slot
======================  ============================  ===========================  ===========  ====================

The four query cycles of group g come after group g-1's last slot and before group g's
first slot. At COLUMNS = 8 each slot is presented for two cycles with the same bc_data
and bc_key. bc_first is then high only in the first cycle of the first slot, and bc_last
only in the second cycle of the last slot. Every group has at least 8 slots, so bc_first
and bc_last are never high together. cfg_scale may change only from the cycle of a row's
last bc_last up to the next row's first bc_first. The tile samples it into a staging copy
as each group's bc_first passes, and hands it to the working scale on the lane's first
valid key of the group (Fascia-ATTN Specification, section 1.1).

6.3 Result
----------

res_valid is high for one cycle for each group, L_TILE cycles after bc_last is at the
pin, with the lane's 16 results on res_data. L_TILE is fixed at 20 cycles, within its
limit of 24 (Fascia-ATTN Specification, section 2.2). res_data carries no meaning while
res_valid is low.

6.4 Clock enable and reset
--------------------------

clk_en rises at least 3 cycles before the first bc_qload of a row reaches the tile, and
falls no earlier than 2 cycles after the tile's last res_valid of the row. At idle
clk_en is 0. The root gate is also open while rst_core_n is low, and until the tile's
registered copy of the reset has seen its release.

7 Ordering
==========

This section gives the outcome wherever two requests can meet on one address or
resource, or states that their order is free. The first access after each reset is given
in section 5.2.

7.1 Configuration and status
----------------------------

The cases of the configuration and status transfers are listed in the following table.

===  ==============================  ============================================================================
No.  Case                            Outcome
===  ==============================  ============================================================================
C1   write of WINDOW or SCALE        The row uses the values of the last transfer that the core took before its
     against a row start             row-start cycle ended. The core takes a transfer at a clk_core edge, and a
                                     row whose row-start cycle ends at that edge uses the earlier values. The
                                     order of a write and the start of a row that is already loaded is free. A
                                     row uses the new values for certain when CFG_PENDING reads 0 before the last
                                     beat of its V packet is taken.
C2   two writes during one transfer  The transfer in flight carries the values from its start. Both writes mark
                                     one further transfer, which carries both new values. A row that starts
                                     between the two transfers uses the first one's values, for example a new
                                     WINDOW with the old SCALE. A read of WINDOW or SCALE returns the written
                                     value at once.
C3   write while rst_core_n is low   The register is written and the transfer waits. The core takes it after the
                                     release.
C4   core request against a marked   One transfer serves both.
     transfer
C5   read of STATUS, ROWS or ERRORS  The read returns the previous or the new snapshot, never a mix of the two.
     during a status transfer
C6   reads of two status registers   They may come from different snapshots.
     in successive accesses
C7   core event in the cycle of a    The order is free. The event appears in this snapshot or in the next.
     snapshot
C8   further framing errors at       ERRORS stays at 0xFFFF.
     ERRORS = 0xFFFF
===  ==============================  ============================================================================

7.2 Streams and memories
------------------------

The cases of the streams and the SRAMs are listed in the following table.

===  ==============================  ============================================================================
No.  Case                            Outcome
===  ==============================  ============================================================================
C9   conveyor tail writes against    They never meet on one SRAM, because the drain takes a result SRAM only
     the drain                       after its pixel 255 has been written. The conveyor writing one result SRAM
                                     while the drain reads the other is normal operation.
C10  loader writes against feeder    They never meet on one SRAM, because a bank returns to the loader only after
     reads                           its row's last key has been read.
C11  tuser in mid-packet             Counted as one error. The partial row is dropped, and the beat starts a new
                                     row as Q pixel 0 (section 2.3).
C12  tuser and tlast on one beat     In mid-packet, counted as two errors. The row that the beat started is
                                     dropped and the loader hunts (section 2.3).
C13  back-pressure held across a     The last beat of the row is held until taken, and the next packet starts
     row boundary                    after it. Computation continues into the other bank until both result SRAMs
                                     wait, then no row starts, and s_axis_tready falls when both banks are full.
                                     No beat is lost or repeated, and the group latency of started rows is
                                     unchanged.
C14  input starvation mid-packet     The loader waits without limit and counts no error. Loaded rows are computed
                                     and drained meanwhile.
C15  row complete while both result  The row waits in its bank and starts once its result SRAM is free.
     SRAMs are held
===  ==============================  ============================================================================

7.3 Resets during transfers
---------------------------

The cases of a reset during a transfer are listed in the following table.

===  ==============================  ==========================================================================
No.  Case                            Outcome
===  ==============================  ==========================================================================
C16  rst_core_n during an input      The beat offered stays with the sender and the partial row is lost. After
     packet                          the release the loader hunts, so the rest of the row is discarded until a
                                     beat with tuser high.
C17  rst_core_n during an output     The packet ends without tlast and its remaining beats are lost. ROWS does
     packet                          not count it.
C18  rst_core_n during a             The core's configuration is invalid after the release, whether or not the
     configuration transfer          core took the transfer. The core requests a transfer of the current WINDOW
                                     and SCALE, and no row starts until it is taken.
C19  rst_core_n during a status      The pclk copies either take the snapshot in flight, unchanged, or keep the
     transfer                        last one delivered, never a mix. The first snapshot raised after the
                                     release shows BUSY, ROWS and ERRORS at 0.
C20  presetn during an APB access    The access does not complete. If the master still presents it after the
                                     release, it completes then on the reset values (section 5.2).
C21  presetn during a configuration  The core takes either the values in flight or nothing, never a mix. A
     transfer                        transfer of the reset values follows the release.
C22  presetn during a status         The pclk copies return to their reset values, and take the core's values
     transfer                        again from the first snapshot after the release. The core's counts are
                                     unaffected.
C23  both resets, overlapping in     The engine leaves reset as if from both. One transfer of the reset values
     any order                       serves both domains.
===  ==============================  ==========================================================================
