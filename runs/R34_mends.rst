==========================================================
R34 Three RTL mends, the port groups' window, one layout
==========================================================

Three RTL defects, the flow's window for the clock groups of the stream port registers
and the hand-off constraints were changed together, and both levels were laid out once
from a clean build folder with the spare cells of section 14 of the Fascia-ATTN
Specification. Each defect has a bench test that fails on the RTL of commit d4b319e and
passes on the mended RTL.

1 Result stream: an empty cycle after a stall of odd length
=============================================================

The drain issued each read of the result SRAM on the guess that the word then arriving
would be accepted. When the output register was held, that word was dropped, the read
already issued came back as a mismatch and the word was read again. After a stall of
odd length the re-read word arrived one cycle after m_axis_tready rose, so
m_axis_tvalid was low for one cycle with m_axis_tready high. With m_axis_tready
repeating 0, 1, 1 one beat left in every three cycles, and a receiver ready two cycles
in 33 took a packet in 8,416 cycles, so rows at D = 255 came 8,448 cycles apart
instead of 4,358.

A word that arrives while the output register is held now waits in a one-word skid
register (rtl/attn_collector.sv, commit 45aab4d), and the output register loads from
the skid first. The SRAM address and enable still come from registers, and
m_axis_tready reaches only enables and the word count, as before. The skid costs 128
flops and one clock gate (about 66 um2 of the collector's 637 um2 in a synthesis of
the unit alone).

The bench now checks in every run that a beat taken mid-packet is followed by the next
in the following cycle, and the backpressure run has a second phase, slow_receiver,
with stalls of one to four cycles, the 0, 1, 1 pattern and a receiver ready two cycles
in 33 at D = 255. On d4b319e's RTL, at COLUMNS = 16:

.. code-block:: text

   ERROR 64803.468 ns: rows at D = 255 ended 8448 cycles apart with m_axis_tready high 2 cycles in 33, expected at most 4391 (N + 6 = 4358)

and 1,986 mid-packet gaps; six of the twelve runs fail on the gap check alone. On the
mended RTL every run passes at both COLUMNS settings, and the slow receiver's rows end
4,356 cycles apart (8,580 at COLUMNS = 8, bound 8,647).

2 Handshakes: an old request taken as new after one reset
===========================================================

The core side of the status handshake loads status_hold as it raises status_req and
keeps the request until it sees status_ack. presetn held status_ack at 0, so a request
raised just before presetn fell waited through the reset with its word, and at the
release the pclk side took that word as a new snapshot: ROWS read 0, then n-1, then n,
and STATUS.BUSY read 1 about 95 ns after the release with the core idle for over
400 ns. The configuration handshake had the same fault under rst_core_n.

The receiving side of each handshake now holds its acknowledge high in reset
(rtl/attn_cdc.sv, commit 780d075). The sender takes it as the end of its transfer and
drops its request, and the receiver loads nothing after its release until it has seen
the request low. CFG_PENDING also holds the synchronized core request, since a
transfer that a core reset closes leaves the core without its values. No register was
added, and the crossing tables of the sign-off configuration stand.

The reset_apb run has a second phase, reset_apb_status, which drops presetn 2 to 95 ns
after the last beat of a row and reads ROWS and STATUS back to back after the release,
then asserts rst_core_n across a configuration transfer with WINDOW written again
during the reset and pclk stopped over the release. On d4b319e's RTL:

.. code-block:: text

   ERROR 4383.375 ns: STATUS.BUSY reads 1 59 ns after presetn rose, the core idle since 2 ns before the fall
   ERROR 4403.375 ns: ROWS reads 1 59 ns after presetn rose, the core holds 2 since 2 ns before the fall
   ERROR ...: row row46 after rst_core_n 0 cycles after a WINDOW write used D 0, expected 7

A directed simulation of attn_cdc at the rated periods (not committed), with the fall of
presetn swept over a status round trip in 0.25 ns steps, found stale copies in 104 of
321 runs before the mend and none after. The same simulation measured CFG_PENDING
reading 0 first 90 to 100 ns after presetn rose and 102 to 123 ns after rst_core_n rose
(62 to 83 ns before the mend, since the core now starts its transfer only after its
release). Interface 4.4 bounds it at 200 ns.

3 Assertions in shift mode
==========================

In shift mode every clock gate is open and the operand registers load scan data, so
a_pv_operands_hold (COLUMNS = 16) and a_scale_operands_hold (COLUMNS = 8) fired in the
first cycles after scan_en rose. Every assertion that assumes functional operation now
has scan_en in its disable condition and waits for a reset after a shift (commit
1750726). The reset_both run has a second phase, scan_hold: a row, then shift mode with
random scan_in for 200 cycles at 10 ns and at 1.111 ns, then both resets and two rows.
With assertions on d4b319e's RTL:

.. code-block:: text

   [2773000] %Error: attn_tile.sv:463: Assertion failed in fascia_attn_tb.dut.u_tile0.a_pv_operands_hold

and a_scale_operands_hold at COLUMNS = 8. Both pass on the mended RTL.

4 Flow and hand-off
===================

The ECO pass and the post-route ECO balanced the clock groups of the stream port
registers into 556 to 581 ps, and the clock trim acted only above 581 ps. The window is
now the specification's 556 to 578 ps (commit 4e5e1e5). It is narrower than one delay
buffer (24.5 ps), so the balance removes no buffer that would take a group below 556 ps
and gives a group left over 578 ps SLVT cells on its own clock path, nearest the entry
first. Both ECO stages now count a cell swapped to another threshold voltage as
unchanged, so it stays locked in place and its nets keep their wires.

make handoff now writes each mode's constraints as OpenSTA applied them in sign-off's
sessions (scripts/handoff/standalone_sdc.tcl, commit 6f8b08d), a file that needs no
sign-off installation and no environment variable, one a corner where the reference
pin of the mean clock arrival differs between corners. make handoff-sdc-check reads
each file alone and compares its written constraints and slacks with those of the
session that wrote it; its self-test fails on a moved port delay and on a removed case
analysis.

5 Checks on the mended RTL
==========================

make function (lock, design, bench, coverage, mutants) passed: row time 4,358 cycles,
coverage 100% of lines and branches, mutants 96.7% caught (control 90.0%), with the
survivors of run R29 (22, 92 and 94). make assertions passed 24 runs (twelve at each
COLUMNS setting).

6 Layout
========

Both levels were built from an empty build folder on a new machine of the same kind,
with the RTL of commit 45aab4d and the flow of commit 4e5e1e5 (tile and top place, then
the tile's back end beside the top's placement, then the top's), and the top's
threshold-voltage stage and the stages after it again at commit 9df28d1. Every stage
of that commit is up to date on the build, so make rebuilds it from committed files.
Stage times from the flow's logs:

==================  ==========  =========================================================
Stage               Time        Result
==================  ==========  =========================================================
tile place          10.6 min    synthesis 42,120 cells, as in run R31
tile route          47.4 min    detailed route clean
top place           5.6 min     worst setup at placement +170.6 ps
top trial route     11.7 min
top ECO pass        33.1 min    4 delay buffers added, 21 removed, 5 cells made SLVT
top post-route ECO  62.4 min    local route 6 violations after 18 passes (2,222 s), the
                                retry clean after 12 passes (1,336 s)
==================  ==========  =========================================================

The tile passed sign-off with --record (28 checks) and then with --release (29 checks):
setup +28.7 ps at SS, hold +2.2 ps, against +28.7 and +2.9 ps in run R31. Its Liberty
views moved by under 1% and its LEF did not change. Both are committed.

The first final top read the clock groups of the stream port registers as follows (late
arrival at SS on the final extraction, a script over the flow's clock groups, not
committed):

================================================  =====  ==========  ==========
Group                                             Sinks  Mean (ps)   Max (ps)
================================================  =====  ==========  ==========
u_loader/u_capture_icg                            145    597.1       602.4
u_collector/u_out_icg                             144    543.8       546.4
u_loader/u_control_icg                            32     533.2       534.0
leaf_clknet_leaf_15_clk_trunk_registers_buffer    16     580.2       580.6
================================================  =====  ==========  ==========

The post-route ECO had added one delay buffer to the capture group on its estimate of
552.1 ps, and that buffer added about 45 ps once placed and routed. The scan paths into
the capture group then missed hold by 20.7 ps. The threshold-voltage stage now trims
the groups by flavour on the routed wires (commit 9df28d1). It changed 6 cells: the
capture group to 570.3 ps, the output gate group to 555.8 ps, the leaf to 565.9 ps,
and three groups outside the port window into 540 to 578 ps. The final top's port
registers then lie between 533.3 and 575.6 ps (mean 563.6), and every register of the
top between 532.0 and 581.7 ps. The control gate group of the loader stays at
532.8 ps: its gate is already RVT and has no delay buffer in front, so no flavour can
delay it, and only a delay buffer, with a route, would.

7 Sign-off of the top
=====================

The top's sign-off with --record (in a folder of its own, its record not committed)
ended SIGNOFF FAIL: 29 checks passed and slack failed, on hold at FF in both modes,
setup +20.5 ps:

.. code-block:: text

   Startpoint: s_axis_tdata[22] (input port clocked by clk_core) | Endpoint: u_loader/write_data[22]$_DFF_P_ | -0.0100

and four more stream inputs into the same registers, at -8.8 to -8.1 ps. A session of
the flow with the fast corner alone reads the worst of them at -1.7 ps, and the
threshold-voltage stage's session with both corners at more than +5 ps, so the
post-route ECO repaired them against too optimistic a figure. Not settled.

The own checks on the same database: scan shift, four-state reset, latency, toggles
and the normalizer gate pass. Power ratios first failed with 5,603 drivers without
parasitics, of which the spare cells' open outputs are the new part; the check now
leaves them out (scripts/power/power.tcl counts them) and passes at 3.05% idle and
51.01% half rate. Flat clock passes insertion (581.7 ps) and fails the port window
(533.3 to 575.6 ps, the loader's control gate group). Flat timing fails setup at SS by
10.4 ps on m_axis_tready into the collector's output clock gate, whose group the trim
took from 543.7 to 555.8 ps, and hold at FF by 7.4 ps on a scan path into the feeder.
The top's views and record stay release 1.0.2's. A CI trial on a clean clone of
commit 0ab2958 with an empty HOME passed 15 of 15 steps.
