=========================
Fascia-ATTN Design Review
=========================

1 Findings
==========

Each finding is a case, worked through the design of Fascia-ATTN against the Fascia-ATTN
requirements, that fails, together with the fix that the Fascia-ATTN Specification now
carries. A high severity marks a case that gives wrong results or loses data, medium one
that misses a target or fails under a special condition, and low one that costs margin
against a goal. A finding stays open until the runs that cover it have passed. Passed means that
every named bench run passed in the sign-off bench check (run R03) and with the RTL
assertions compiled in (run R04), or that the named placement run met its target (run
R02); partly means that the bench runs passed and a named script or sign-off check has
not run yet. The clock and hold findings of the top (R2-2, DR-12, DR-14, DR-18 and DR-21
to DR-23) passed in run R18 of the Fascia-ATTN Runs, whose sign-off run, flat insertion
delay and skew script and flat timing script at SS, TT and FF all passed.

Bench runs are named as the testbench is run, assertions by their labels and sign-off
checks by group and name. The project's own scripts are named as in the Fascia-ATTN
Specification, section 12.3. In the fix column, Specification and Interface stand for
the Fascia-ATTN Specification and the Fascia-ATTN Interface, with the section.

1.1 First design
----------------

DR-01 to DR-13 come from the first review of the design, and R2-1 to R2-4 from the
second. They are listed in the following table.

=====  ============================================  ========  ========================================  ======================================  ======
ID     Failing case                                  Severity  Fix                                       Covered by                              Status
=====  ============================================  ========  ========================================  ======================================  ======
DR-01  D = 255, rows back to back. The result SRAM   high      The result SRAM passes to the drain only  fascia_attn_tb +test=workload,          passed
       went to the drain at the next row start,                after pixel 255 has been written          fascia_attn_tb +test=backpressure,
       while the conveyor still wrote pixels 248 to            (Specification 4.1).                      a_read_write_apart
       255 up to 35 cycles later, so the
       single-ported macro saw reads and writes
       together.
DR-02  D = 63, g >= 8. The first slot is valid only  high      A control pipeline of slot valid, first   fascia_attn_tb +test=windows            passed
       for lane 0 and key 8g+7 only for lane 7.                and last, ungated by the lane mask, runs
       With first and last loaded on valid keys                beside the data (Specification 1.1).
       only, lanes 1 to 7 never clear and lanes 0
       to 6 never hand over.
DR-03  Fine gates opened by valid bits only. At D =  high      Every fine gate also opens on first,      fascia_attn_tb +test=windows,           passed
       0 a gated spine stage froze with bc_key and             last, its unit's busy bit and reset       fascia_attn_tb +test=reset_core,
       bc_last high and repeated the key, the                  (Specification 9.3).                      fascia_attn_tb +test=reset_apb,
       normalizer could not run without a valid                                                          fascia_attn_tb +test=reset_both,
       key, a loader counter behind a closed gate                                                        four-state reset check
       kept its value through reset, and flops
       behind closed gates stayed unknown in a
       four-state run.
DR-04  WINDOW written from 0 to 255 during group     high      One transfer carries both values, the     fascia_attn_tb +test=apb                passed
       10. The group that started at key 80 was                row copy loads only at row start, and a
       masked with D = 255, so the lanes waited for            write acts from the next row that starts
       keys 0 to 79 that never came. Window and                after its transfer (Specification 4.2,
       scale sent by two handshakes could also                 Interface 4.3).
       straddle a row start.
DR-05  COLUMNS = 8, D = 63, g = 8, lane 0. Slots 65  medium    The half select advances only inside a    a_dot_operands_hold at COLUMNS = 8 and  passed
       to 71 are masked for 14 cycles, and a                   valid slot (Specification 1.1).           16, zero operand toggles script
       free-running half select changed the
       multiplier operands 14 times.
DR-06  rst_core_n fell before edge 0 and the flops   medium    The reset synchronizers assert            fascia_attn_tb +test=reset_core,        passed
       cleared at edge 3. Up to three input beats              asynchronously, and the three handshake   fascia_attn_tb +test=reset_apb
       were taken and dropped, the output sent                 flops take an asynchronous clear
       beats of a packet with no tlast, and                    (Specification 5.2).
       apb_pready came from a flop still running.
DR-07  Status transfer in flight with request and    medium    Each reset lasts at least 40 ns, so both  fascia_attn_tb +test=reset_core,        passed
       acknowledge high. A core reset of 6 cycles              ends of every handshake return to idle    fascia_attn_tb +test=reset_apb,
       (6.7 ns) ended before pclk dropped the                  (Specification 5.3).                      fascia_attn_tb +test=reset_both, at 40
       acknowledge, so the first request after the                                                       ns in each cycle of a transfer
       reset was acknowledged at once and its
       update was lost.
DR-08  A clk_en register behind the gate that it     medium    clk_en drives the gate enable directly,   fascia_attn_tb +test=halfrate,          passed
       drives never sees clk_en rise. With                     res_valid is a one-cycle pulse, and       fascia_attn_tb +test=idle, signoff
       res_valid a level, a gate closed right after            clk_en closes no earlier than 2 cycles    timing, gating
       it left res_valid high through idle, and the            after it (Interface 6.3 and 6.4).
       conveyor wrote past address 255.
DR-09  One query read a cycle into a launch          low       An eight-entry query buffer is filled     fascia_attn_tb +test=workload (FIGURE   passed
       register. Four prefetched queries left the              during the previous group (Specification  row_cycles), signoff project, goals
       pair (6, 7) a cycle late, 4,384 cycles a row            4).
       at D = 255.
DR-10  At the 32% SLVT cap, leakage at SS is about   medium    Ratios taken at SS. RVT flops and clock   idle and half-rate power ratios script  passed
       7 mW against a full load of about 57 mW, 12%            buffers, LVT datapath, SLVT only where    on fascia_attn_tb +test=idle,
       of the 15% idle budget before the trunk and             needed (about 10%), swapped back by       fascia_attn_tb +test=halfrate and
       gates.                                                  slack after routing (Specification 10).   fascia_attn_tb +test=workload (run
                                                                                                         R18), SLVT share script (run R18),
                                                                                                         signoff layout, power
DR-11  Each rise bit drove 536 selects. With its     medium    The rise is registered in one copy for    signoff timing, setup at attn_tile,     passed
       buffer tree the accumulate loop took about              each channel, or decoded in the stage     with the worst accumulate path
       970 ps at SS in LVT and 1,053 ps with OCV               before, on the accumulators' gate         recorded in runs/
       and uncertainty, which fails against 1,111              (Specification 1.1).
       ps with 60 ps of tile skew.
DR-12  Tiles share no clock path below the root. 80  medium    The tile is built to 60 ps, and a         flat insertion delay and skew script    passed
       ps in the tile plus 5% OCV on about 245 ps              late-splitting trunk holds the tile pins  signoff timing, clocks               
       of unshared trunk gave about 104 ps of flat             within 5 ps (Specification 9.1, with the
       skew against 100 ps.                                    tile's shared path added by DR-18).
DR-13  3 mW a macro is 2.1 W/mm2 over a bank. One    medium    2.2% top and 0.8% tile. M5 macro grid on  signoff layout, ir, at attn_tile and    passed
       feed a bump gave 3.6% of drop, and feeds at             the SRAMs joined to M8 and M9, M9 straps  fascia_attn
       the straps under the pads 1.7%, against the             over each bank, feeds at the straps
       top's share.                                            under the pads (Specification 8.4).
R2-1   The new row's scale reached the tile pin      high      A working scale register at the tile's    fascia_attn_tb +test=apb,               passed
       with the next row's first queries, while the            scale stage, loaded on the delayed first  fascia_attn_tb +test=windows
       previous row's last keys had not yet passed             (Specification 1.1, Interface 6.2).
       the scale stage, so they were scaled with               DR-15 moves the load to the lane's first
       the new value.                                          valid key.
R2-2   Only a maximum on the port registers' clock.  high      The stream port registers' clock arrival  flat insertion delay and skew script    passed
       The tree could clock them at 300 ps while               has a lower and an upper bound at SS,     flat timing script,                   
       the NPU clocks the vector unit at 595 ps,               checked after the tree, and the stream    signoff timing, clocks          
       losing about 295 ps of hold on the result               ports are also timed against an external
       stream, and the block's checks, counted from            clock with the neighbour's fixed latency
       the registers' own mean, still passed.                  (Specification 9.2, bounds as set by
                                                               DR-14).
R2-3   rst_core_n in mid-row while the NPU kept      high      s_axis_tuser marks Q pixel 0, and the     fascia_attn_tb +test=reset_core,        passed
       streaming. After the release the loader took            loader hunts after a core reset or a      fascia_attn_tb +test=protocol
       the next beat (K pixel 37, say) as Q pixel              framing error (Specification 7,
       0, so every later packet was offset and rows            Interface 2.3).
       were computed from the wrong data, with no
       error.
R2-4   After rst_core_n alone the core's window      high      The registers are sent again after        fascia_attn_tb +test=reset_core,        passed
       went back to a default while WINDOW still               either reset, and no row starts after a   fascia_attn_tb +test=reset_apb,
       read 63, so rows ran with a window other                core reset until the core has taken a     fascia_attn_tb +test=reset_both
       than the one read back. After presetn alone             transfer (Specification 5.2, Interface
       the registers read their reset values while             4.3).
       the core kept the old pair.
=====  ============================================  ========  ========================================  ======================================  ======

1.2 Changed design
------------------

The design then changed in four places: s_axis_tuser framing with hunting, the resend of
the configuration after either reset, the tile's working scale register, and a lower
bound on the clock arrival at the stream port registers. The review of the changed design
gave DR-14 to DR-20, listed in the following table.

=====  ============================================  ========  ========================================  ======================================  ======
ID     Failing case                                  Severity  Fix                                       Covered by                              Status
=====  ============================================  ========  ========================================  ======================================  ======
DR-14  Port register window with its lower end read  high      Both ends are read on late arrival, as    flat insertion delay and skew script    passed
       on early arrival and its upper end on late              the insertion limit is, 550 to 595 ps     flat timing script,                   
       arrival. Under 5% OCV a register of nominal             (about 524 to 567 ps without derate).     signoff timing, clocks          
       arrival x arrives at 0.95x early and 1.05x              The early arrival stays at or above
       late, so 545 ps early needs x of about 574              about 497 ps and the boundary skew at or
       ps or more, while 595 ps late allows about              below about 97 ps, with a target mean of
       567 ps at most. No register could pass the              572 ps late (Specification 9.2).
       check after the tree.
DR-15  A new scale between rows at D = 3. Group 0's  medium    The working scale loads on the lane's     a_scale_operands_hold at COLUMNS = 8    passed
       first slot (key 0) is valid only for lanes 0            first valid key of each group, from a     and 16, fascia_attn_tb +test=windows,
       to 3, but every lane loaded its working                 staging copy taken at the delayed first.  fascia_attn_tb +test=apb, zero operand
       scale as the delayed first reached the scale            Every lane has such a key (its own        toggles script
       stage, so the s x scale multiplier of lanes             pixel). The s register loads only on
       4 to 7 changed an operand on a masked key.              valid keys, and the operand-hold rule
       Lanes D+1 to 7 do so whenever D < 7.                    names the dot product, scale and pv
                                                               multipliers (Specification 1.1).
DR-16  The operand-hold assertion required the       medium    One assertion for each multiplier,        a_dot_operands_hold,                    passed
       operands of both multipliers to be stable on            checked against the delayed valid bit of  a_scale_operands_hold and
       every cycle without a valid key at the                  the key at the stage that feeds that      a_pv_operands_hold at COLUMNS = 8 and
       capture stage. Lane 7 at D = 0 takes one key            multiplier's operands (Specification 1.1  16, on fascia_attn_tb +test=windows
       a group, and that key loads the pv operands             and 12.2).
       four cycles after it has left the capture
       stage, when the capture stage holds no valid
       key, so the assertion fired on correct RTL.
DR-17  D = 255, row r in its last groups, row r+1    medium    A fourth condition, that the feeder has   fascia_attn_tb +test=workload,          passed
       complete in the other bank with its result              issued the previous row's last slot. The  fascia_attn_tb +test=apb,
       SRAM drained and the configuration valid.               row-start cycle is the first cycle in     fascia_attn_tb +test=windows
       All three row-start conditions held, so row             which all four hold, and the feeder
       r+1 could start and reload the row copy of              loads the row copy at its end
       window and scale under row r's last groups.             (Specification 4.2, Interface 7.1).
DR-18  Each tile's root gate and tile trunk serve    medium    The tile's shared path (root gate and     flat insertion delay and skew script    passed
       its own sinks only, so 5% OCV on that path              tile trunk) has its own budget of 80 ps   signoff timing, clocks               
       of c ps acts between two tiles and the flat             of insertion, for at most 97.5 ps of
       skew is 60 + 5 + 24.5 + 0.1c ps, over 100 ps            flat skew. The tiles share only the
       for c above about 105 ps. The budget counted            top's trunk above the H-tree split, and
       none of it, and left open which part of the             OCV is counted on the whole top's share
       top's tree the tiles share.                             (Specification 9.1).
DR-19  rst_core_n during a status transfer, just     low       The core's status snapshot register has   fascia_attn_tb +test=reset_core,        passed
       after the core raised its request. The reset            no reset and loads only when a request    fascia_attn_tb +test=reset_both, at 40
       dropped the request and the core's snapshot             is raised, so its data stay stable while  ns in each cycle of a transfer
       register reloaded, while the pclk side could            the request may still be seen
       still see the request through its                       (Specification 5.1, Interface 4.5 and
       synchronizer and load the word as it                    7.3).
       changed, mixing old and new counts.
DR-20  CFG_PENDING was quoted as 1 within 35 ns of   low       CFG_PENDING is quoted as 1 within 40 ns   fascia_attn_tb +test=reset_core,        passed
       a core reset, and the handshake clearance               of the fall, and the clearance is 38.9    fascia_attn_tb +test=reset_both, at 40
       counted at 37.7 ns. Both counts left out the            ns, within the minimum reset of 40 ns     ns with an access in the first cycle
       crossing itself, up to one clk_core period,             (Specification 5.3, Interface 5.1).       after
       so a STATUS read just after 35 ns could
       still return 0.
=====  ============================================  ========  ========================================  ======================================  ======

1.3 Changed plan: outlines and skew
-----------------------------------

The plan then fixed the outlines at RTL freeze as goals on die area, and defined skew as
a clock-tree balance figure, each sink's latency taken midway between its early and late
arrival, with OCV charged on every timed path less the common path. A reviewer who saw
only the requirements and the changed plan gave DR-21 to DR-28, listed in the following
table. Insertion, window and arrivals are late arrivals at SS.

=====  ============================================  ========  ========================================  ======================================  ======
ID     Failing case                                  Severity  Fix                                       Covered by                              Status
=====  ============================================  ========  ========================================  ======================================  ======
DR-21  The plan bounds the tile's insertion from     high      The stream port window is the anchor.     flat insertion delay and skew script    passed
       above only. A tile tree of 150 to 210 ps                The tile's registers lie 258 to 313 ps    (balance skew, window, insertion),
       with its pin at 245 ps puts its registers at            below its pin (run R14), so the tile      signoff clocks
       395 to 455 ps. Top sinks at the tiles' mean             pins are placed at about 272 ps by the
       then miss the 550 ps port window by about               shared feed (LVT H-tree), and the top's
       125 ps, and top sinks in the window give                sink groups are balanced into 540 to
       148 ps of balance skew.                                 578 ps, port groups into 556 to 578 ps
                                                               (Specification 9.1).
DR-22  Hold between a tile and the top's registers.  medium    Hold is repaired on the extracted trial   signoff timing slack (hold at SS, TT,   passed
       The two share only the root, so about 560 ps            route by two ECO passes with a 10 ps      FF), flat timing script
       of clock path is not common. A tile launch              margin, after the clock groups are
       at 477 ps early into a top capture at 561 ps            balanced (Specification 9.1).
       late needs 92 ps of data delay; about 3,250
       endpoints cross the boundary.
DR-23  The top's tree sees the tile clock pins as    medium    The top's tree is built by script: the    flat insertion delay and skew script,   passed
       sinks of zero insertion, so balancing the               tile feed and H-tree are placed buffers,  signoff clocks
       tile pins with the top's registers puts the             and the top's groups are delayed to a
       tile registers 280 ps too late, or the top's            target by delay buffers, with the tiles'
       registers out of the window.                            registers read from the tile's own tree
                                                               (Specification 9.1).
DR-24  Under the midway reading, symmetric OCV       low       The skew figure is the balance spread     flat insertion delay and skew script    passed
       cancels, and no timed path joins two tiles,             only; OCV between tiles is charged only
       so OCV on the trunk does not add to a tile's            on timed paths (Specification 9.1).
       skew as the plan says.
DR-25  The top's area goal leaves about 10% of the   medium    The outline is that of run R14 (429.408   signoff placement (die_area_um2 goal)   passed
       die beyond the tile rows and the SRAM column            x 258.12 um core), with 4 um tile
       for the spine, channels and repair.                     channels and a 17.28 um spine, fixed at
                                                               RTL freeze (Specification 8.1).
DR-26  The outline figures mix core and die area.    medium    The goals are die areas: tile 9,702 um2   signoff placement (die_area_um2 goal),  passed
       9,702 um2 at 58% is a core area, and a die              die with 9,443.2 um2 of core at 57.97%,   both levels
       with a ring around it would miss the goal.              top 113,827.6 um2 die (Specification
                                                               8.1).
DR-27  The top's IR run must carry the tiles'        medium    The top's IR analysis takes each tile at  signoff layout, ir                      passed
       current, 96% of the cells, through its M8               the power of its own run (12.31 mW), fed
       and M9 and via stacks.                                  into its M5 pins (Specification 8.4).
DR-28  scan_en captured by a pin register in the     medium    scan_en is not registered in the tile:    scan shift simulation                   passed
       tile would toggle the scan and test enables             it drives every SE pin and clock gate     (scan-shift-tile,
       during shift.                                           test enable directly (Specification 11).  scan-shift-top)
=====  ============================================  ========  ========================================  ======================================  ======

1.4 Changed plan: spare cells and release 1.2
---------------------------------------------

Release 1.1 adds spare clusters to both levels (Specification 14), and release 1.2 is a
metal-only ECO of the APB registers built from them (Specification 6 and 14.4, Interface
4). A reviewer who saw only the requirements and the changed plan gave DR-29 to DR-38,
listed in the following table. Release 1.2 covers a finding when its ECO run passes the
named check. Partly means that the check passed on the trial ECO of run R32, whose base
was a stand-in for release 1.1's, or on the tile alone (run R31).

=====  ============================================  ========  ========================================  ======================================  ======
ID     Failing case                                  Severity  Fix                                       Covered by                              Status
=====  ============================================  ========  ========================================  ======================================  ======
DR-29  A patch that needs a register cannot use a    medium    One clock edit is allowed: the spare      flat insertion delay and skew script    open
       spare flop, whose clock pin is tied low,                flop's clock pin joins an existing leaf   on the ECO; no ECO has used a spare
       while the ECO keeps the clock tree.                     net, listed as an exception of the        flop yet
                                                               frozen check, and the flat clock script
                                                               runs on the ECO (Specification 14.4).
DR-30  The patch search sees only register inputs,   medium    The search stops on a changed             eco/test_find_patch.py, signoff logic   partly
       so a changed clock-gate enable or                       asynchronous pin, an added or removed     equiv on the ECO
       asynchronous pin, a cone too large to                   register or a cone over 24 inputs, and
       enumerate, or the scan flops' inverted                  checks in the scan flops' polarity;
       output would give a wrong patch.                        equiv proves the result (Specification
                                                               14.4).
DR-31  One tie-low cell drives 44 inputs and is      medium    Sign-off's electrical check judges the    signoff timing electrical at both       partly
       do-not-touch, so a fanout or capacitance                tie nets as built; the spares are not     levels of release 1.1
       limit could fail, and later placement can               fixed, and a cluster's spread is read
       spread a cluster.                                       from the placed picture.
DR-32  Reusing the post-route ECO could repair       medium    The ECO uses only the local route's       signoff layout antenna, frozen          partly
       timing and insert antenna diodes, which                 scripts, with no repair, cell or diode,   base_layers, eco/base_layers.py
       change base layers.                                     and the splice checks every kept wire
                                                               (Specification 14.4).
DR-33  The 1.1 bench fails on the 1.2 RTL, and make  medium    Bench and RTL changes are patches in      signoff function bench on the ECO's     partly
       signoff did not build or sign off the ECO.              eco/; make signoff builds the ECO and     copy; make signoff of release 1.2
                                                               runs sign-off and the own checks on it
                                                               (Specification 14.4).
DR-34  The base-layer check compares with a rebuild  medium    Release 1.2's run compares its rebuilt    release 1.2's run record                open
       of the base, which a tool change could move             base databases byte for byte with
       unnoticed.                                              release 1.1's run.
DR-35  A restructured synthesis of the new RTL       medium    The search lists the differing            eco/find_patch.py report in the ECO     partly
       could show many changed registers and                   registers and their count, two for        run
       outgrow the spares.                                     release 1.2 (Specification 14.4).
DR-36  The old cone of a patched register can be     low       Patches take the old input where they     ECO run record                          partly
       left without load, as dead logic.                       can; cells left without load are listed
                                                               in the ECO's run record.
DR-37  A used spare flop is outside the scan         low       Such a flop is listed in section 11 with  scan shift simulation on the ECO        open
       chains.                                                 its reason (Specification 14.4).
DR-38  ID had no field layout, so a driver that      low       ID[31:16] identifies the block and        fascia_attn_tb +test=id_value on the    partly
       matches the whole word rejects a new                    ID[15:0] the release (Interface 4.2).     ECO's copy
       release.
=====  ============================================  ========  ========================================  ======================================  ======

1.5 Changed plan: result drain, handshake resets, port groups and scan assertions
----------------------------------------------------------------------------------

The result drain gains a skid register (Specification 7), the handshakes a reset state
in which no side takes an old request or acknowledge as new (Specification 5.3), the
clock groups of the stream port registers the window of 556 to 578 ps (Specification
9.1), and the assertions a rule for shift mode (Specification 12.2). A reviewer who saw
only the requirements and the changed plan gave DR-39 to DR-49, listed in the following
table. Partly means that the named check was run only outside the committed tests, and
closed that the named run passed in run R34.

=====  ============================================  ========  ========================================  ======================================  ======
ID     Failing case                                  Severity  Fix                                       Covered by                              Status
=====  ============================================  ========  ========================================  ======================================  ======
DR-39  A one-word skid holds too little if the read  high      The read is issued from registers, and a  gap monitor in every bench run,         closed
       enable comes from registers: a stall of two             word that finds the output and skid       slow_receiver phase of the
       cycles leaves three words for two places.               registers full is read again. The skid    backpressure run
                                                               then covers the re-read, so no gap
                                                               follows (Specification 7). A bank is
                                                               freed when its last word is in the
                                                               output register, so a re-read word is
                                                               never read from a reused bank.
DR-40  m_axis_tready's new loads (skid and output    medium    The SRAM address and enable stay on       signoff timing, flat timing at SS, TT   open
       enables, the skid's clock gate, the word                registers. m_axis_tready reaches enables  and FF
       count) are not budgeted.                                and the word count only, as before the
                                                               skid, within the 445 ps budget.
DR-41  The first result beat at edge N + 43 cannot   medium    The figure is measured, at both COLUMNS   directed simulation of the mended       partly
       be derived from the listed stages, and needs            settings and six windows. The condition   collector (not committed)
       the previous packet taken.                              on the previous packet is added
                                                               (Interface 3).
DR-42  CFG_PENDING could read 0 during a core reset  medium    CFG_PENDING holds the synchronized        reset_apb_status phase of the           partly
       when the two synchronizers resolve a cycle              acknowledge, which the core holds high    reset_apb run; directed simulation of
       apart.                                                  through its reset, so it stays 1 until    attn_cdc (not committed)
                                                               the core has taken a transfer after the
                                                               release.
DR-43  The 200 ns and 150 ns bounds fail with the    medium    The bound after a reset holds with the    reset_both run                          partly
       resets released apart or with a clock                   other reset high and both clocks running
       stopped.                                                (Interface 4.4).
DR-44  A reset while the other clock is stopped      medium    Each reset needs both clocks running      none needed                             closed
       depends on the synchronizers' reset values.             (Specification 5.3), so the case is
                                                               outside the rules.
DR-45  A port group at 556 ps with a register 8 ps   medium    The window of each register is checked    flat-clock on the final databases       open
       below its mean breaks the 550 ps end of the             after the post-route ECO, at every
       port window.                                            corner.
DR-46  The narrower window is the port groups' (22   low       Wording changed (Specification 9.1). A    the flow's clock group report, flat-    open
       ps), not the port window, and an SLVT step              swap takes a few ps, and the swaps stop   clock
       could overshoot below 556 ps.                           once the mean is at or below 578 ps.
DR-47  The s_axis_tready exception reads against     low       The exception is stated as one cycle      protocol run                            open
       the sentence before it.                                 after a dropped row (Interface 2.2), no
                                                               beat is lost.
DR-48  The ID reset value differs between Interface  medium    The tables give this design's value,      apb run                                 closed
       4.2 and release 1.2.                                    0x46410100, and 0x46410101 for release
                                                               1.2 beside it.
DR-49  The assertions' scan rule is not in the       medium    Specification 12.2 states the rule.       scan_hold phase of the run              closed
       plan, and only rst_core_n may turn them on              Every listed assertion is in the          reset_both, with assertions at both
       again.                                                  clk_core domain and waits for             COLUMNS settings
                                                               rst_core_n.
=====  ============================================  ========  ========================================  ======================================  ======

The same review found sound the drain with stalls of 1, 2, 3 and 7 cycles, at beats 0
and 255, in the cycle a word arrives and at a core reset mid-packet; the row rate with a
receiver ready 2 cycles in 33 (4,224 cycles a packet against 4,358 a row); the reset
lengths of 38.9 ns and 35.5 ns against 40 ns; each reset alone and both in every phase
of both handshakes with both clocks running; CFG_PENDING 110 ns at worst after a write
and 95 to 110 ns after a release; the port groups' arithmetic (578 + 17 = 595 ps); the
row-start condition; and the status round of 67.8 ns.

2 Checked and found sound
=========================

The reviews of the first design also worked through the following and found them sound:
the cycle counts of the slots and query cycles (4,352 a row at D = 255, 8,576 at
COLUMNS = 8), the latency budget against 44 cycles and its independence of
back-pressure, the shortest group against the normalizer and the conveyor, the numeric
widths, the loader rate, the SRAM read path (240 ps with derate), the broadcast across
about 300 um in one cycle, the tile pin count against the M5 tracks of its north edge,
the trunk delay, the stream and APB port budgets, and the half-rate power ratio of about
57.5%. The review of the changed plan found sound the split of the
midway skew figure from OCV charged on timed paths, the stream port budgets with the
window (about 555 ps from the input pin to its register and 610 ps for the output path),
the tile's clk_en timing at its root gate, the die-area goal's own arithmetic, and the
absence of any timed path from one tile to another. The review of the spare cells and
release 1.2 found sound the tile's grid distance (21.8 um at most), the spares' area,
SLVT share and leakage, the tied flops' absence from the clock tree, the two-gate
patches of release 1.2, the APB timing of the patch paths (5.2 ns of 10 ns for the
port-to-register paths), the changed responses against APB3, and the base-layer
definition.
