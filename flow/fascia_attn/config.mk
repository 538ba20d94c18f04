# ------------------------------------------------------------------
# config.mk
# ORFS settings of the top level
# ------------------------------------------------------------------
# Paths count from the repository root, where make runs.

export DESIGN_NAME     = fascia_attn
export DESIGN_NICKNAME = fascia_attn
export PLATFORM        = asap7

TOP_FLOW_DIR           = flow/fascia_attn

# ------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------
include flow/common/synth.mk

# The tile is a hardened macro here: its RTL is read for the ports only.
# The ECO synthesizes its patched copy of the RTL (TOP_RTL_DIR).
TOP_RTL_DIR           ?= rtl
export VERILOG_FILES   = $(TOP_RTL_DIR)/attn_pkg.sv \
                         $(TOP_RTL_DIR)/attn_icg.sv \
                         $(sort $(wildcard $(TOP_RTL_DIR)/attn_tile*.sv)) \
                         $(TOP_RTL_DIR)/attn_sync.sv \
                         $(TOP_RTL_DIR)/attn_reset_sync.sv \
                         $(TOP_RTL_DIR)/attn_sram.sv \
                         $(TOP_RTL_DIR)/attn_loader.sv \
                         $(TOP_RTL_DIR)/attn_feeder.sv \
                         $(sort $(wildcard $(TOP_RTL_DIR)/attn_spine*.sv)) \
                         $(TOP_RTL_DIR)/attn_collector.sv \
                         $(TOP_RTL_DIR)/attn_regs.sv \
                         $(TOP_RTL_DIR)/attn_cdc.sv \
                         $(TOP_RTL_DIR)/fascia_attn.sv
export SYNTH_BLACKBOXES = attn_tile fakeram_256x128
export SDC_FILE        = constraints/fascia_attn.func.sdc

# ------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------
SRAM_LEF               = $(PLATFORM_DIR)/lef/fakeram_256x128.lef
SRAM_LIB               = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib

# Tile views and netlist from the tile's own flow
TILE_VIEW_DIR         ?= build/flow/attn_tile/results/asap7/attn_tile/base
export TILE_NETLIST   ?= $(TILE_VIEW_DIR)/1_2_yosys.v
TILE_LEF              ?= $(TILE_VIEW_DIR)/attn_tile.lef
TILE_SLOW_LIB         ?= $(TILE_VIEW_DIR)/attn_tile_slow.lib
TILE_FAST_LIB         ?= $(TILE_VIEW_DIR)/attn_tile_fast.lib

export ADDITIONAL_LEFS += $(SRAM_LEF) $(TILE_LEF)
export ADDITIONAL_LIBS += $(SRAM_LIB) $(TILE_SLOW_LIB)

# The tile's layout goes into the top's GDS; the fakeram has none.
TILE_GDS              ?= build/flow/attn_tile/results/asap7/attn_tile/base/6_final.gds
export ADDITIONAL_GDS += $(TILE_GDS)

# Timing is repaired at the slow and fast corners together.
export CORNERS         = slow fast
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(SRAM_LIB) $(TILE_SLOW_LIB)
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(SRAM_LIB) $(TILE_FAST_LIB)
# The typical corner serves the top's TT timing view alone.
TILE_TYPICAL_LIB      ?= $(TILE_VIEW_DIR)/attn_tile_typical.lib
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(SRAM_LIB) $(TILE_TYPICAL_LIB)

# ------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------
export TOP_UTILIZATION    = 52
export PRE_FLOORPLAN_TCL  = $(TOP_FLOW_DIR)/plan.tcl
export FOOTPRINT_TCL      = $(TOP_FLOW_DIR)/pins.tcl
export POST_FLOORPLAN_TCL = flow/common/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(TOP_FLOW_DIR)/macros.tcl
export MACRO_ROWS_HALO_X  = 2
export MACRO_ROWS_HALO_Y  = 1
export PDN_TCL            = $(TOP_FLOW_DIR)/pdn.tcl
export LAYER_PARASITICS_FILE = $(TOP_FLOW_DIR)/layer_rc.tcl

# ------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------
export PLACE_DENSITY      = 0.70

# The placer sizes its bins from the average cell, which gives bins
# smaller than a flop here, because the macros leave little free area.
# Its Nesterov steps then diverged (GPL-0305) in the spine. Coarser bins
# converge.
export GLOBAL_PLACEMENT_ARGS = -bin_grid_count 256

# The placer's congestion estimate stays near 1.15 at the macro pin edges,
# where cell inflation cannot move it, and its routability loop diverged.
# Global routing of the placed top found no overflow.
export GPL_ROUTABILITY_DRIVEN = 0

# Spare clusters beside each unit, and one by the stream ports at the
# west edge. The spine's brackets are escaped in instance names.
include flow/common/spares.mk
export SPARE_UNITS = registers {u_regs/* u_cdc/*} \
                     loader {u_loader/*} \
                     feeder {u_feeder/*} \
                     collector {u_collector/*} \
                     spine0 {u_spine/g_pair??0??.u_stage/*} \
                     spine1 {u_spine/g_pair??1??.u_stage/*} \
                     spine2 {u_spine/g_pair??2??.u_stage/*} \
                     spine3 {u_spine/g_pair??3??.u_stage/*} \
                     ports {@s_axis_* @m_axis_*}

export POST_RESIZE_TCL = flow/common/connect_supplies.tcl

# The top's own chains (32 to 35) are stitched on the detailed
# placement, and the tiles' chain outputs joined to their ports.
export POST_DETAIL_PLACE_TCL = $(TOP_FLOW_DIR)/scan_stitch.tcl
export SCAN_PORT_BUFFER      = BUFx4_ASAP7_75t_L

# ------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------
# clock_tree.tcl builds the root, the tile feed and H-tree and the
# register branches, and names the nets below them in CTS_ARGS. Late
# arrivals at SS: tile pins at about 256 ps, which puts the tiles'
# registers at about 512 to 572 ps, and the top's sink groups balanced
# to 555 ps on placement estimates. Routing moved the gated groups about
# 15 ps later and the direct registers up to 40 ps earlier (run R14),
# and the ECO on the trial route brings each group into its window.
export PRE_CTS_TCL            = $(TOP_FLOW_DIR)/clock_tree.tcl
export CLOCK_TRUNK_BUFFER     = BUFx16f_ASAP7_75t_R
# The root and the tile feed are SLVT: the RVT feed took about 314 ps
# to the tile pins (run R10). The two H-tree buffers set the tile pins'
# arrival: SLVT gave 233 ps routed (run R14), RVT 290 ps (run R16), which
# put the tiles' latest registers (313 ps below their pins) over 595 ps.
# LVT lies between, so that the tiles' registers come near the top's
# own sinks and the stream port window (section 9.1 of the
# specification).
export CLOCK_FEED_BUFFER      = BUFx16f_ASAP7_75t_SL
export CLOCK_HTREE_BUFFER     = BUFx16f_ASAP7_75t_L
export CLOCK_SRAM_BUFFER      = BUFx8_ASAP7_75t_R
export CLOCK_DELAY_BUFFER     = BUFx2_ASAP7_75t_R
export CLOCK_DELAY_STEP       = 24.5
export CLOCK_TILE_FEED_STAGES ?= 2
export CLOCK_GATE_STAGES      ?= 1
export CLOCK_REGISTER_STAGES  ?= 3
export CLOCK_SINK_TARGET      ?= 555
export CLOCK_SRAM_TAP         ?= 1
export CTS_TREE_ARGS          = -sink_clustering_enable -repair_clock_nets \
                                -buf_list {BUFx12f_ASAP7_75t_R BUFx16f_ASAP7_75t_R}

# clock_balance.tcl joins the SRAM clock pins to the register branch and
# delays early gated groups to the target, then timing is repaired with
# the constraints read again on the built tree.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(TOP_FLOW_DIR)/post_cts.tcl
export BLOCK_SDC_FILE         = $(SDC_FILE)

# margins in ps; repair aims 20% under the slew limit, as in the tile
# (run R13 missed the 320 ps limit at 160 spine pins)
export SLEW_MARGIN            = 20
export SETUP_SLACK_MARGIN     = 10
# A hold margin of 15 ps at the tree left 3,096 endpoints to repair and
# stopped at the resizer's buffer limit (RSZ-0060, 4,554 buffers); at 0
# it was 740 endpoints and 1,192 buffers (run R14). The last picoseconds
# are repaired on the extracted trial route (eco.tcl).
export HOLD_SLACK_MARGIN      = 0

# ------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------
# ECO on the trial route (eco.tcl), group means of late arrivals at SS
# in ps. Groups that hold a stream port register keep their mean inside
# 556 to 578, within the port window of 550 to 595; the others inside
# 540 to 578, near the tiles' registers and with room for a group's own
# spread under the insertion limit of 595. The port window is narrower
# than one delay buffer (24.5 ps), so SLVT cells take a group the rest
# of the way down (clock_groups.tcl). The hold margin covers what the
# full route after the pass moves (run R16: +4 ps repaired, -10 ps
# routed). The post-route ECO balances the groups again to the same
# windows.
export ECO_PORT_WINDOW    = 556 578
export ECO_CLOCK_WINDOW   = 540 578
export ECO_SETUP_MARGIN   = 5
export ECO_HOLD_MARGIN    = 10
export ECO_SLEW_MARGIN    = 0
export ECO_CLOCK_SLEW     = 55
# the trim after the ECO (clock_trim.tcl): run R16 kept 63.5 ps at TT on
# pclk pins that the ECO did not see at 55 ps
export ECO_TRIM_SLEW      = 50

# The post-route ECO after the trim (fix.tcl), which keeps the clock
# nets' wires unless its edits change them. Clock pins: 60 ps at TT is the limit; pclk's leaf nets
# in the spine reach registers 40 um away (run R16: 61.3 ps). Signal
# pins: 320 ps at SS is the limit (run R16: 324.9 ps on a 147 um net).
# The stream ports' neighbour as flat timing models it: 595 ps for
# setup into the block at SS, and the block's largest insertion at FF
# for hold at the outputs (run R16 after the trim: 401.2 ps, the
# outputs 40.7 ps short), with a few ps over it.
export FIX_CLOCK_SLEW     = 56
export FIX_CLOCK_REACH    = 20
export FIX_CLOCK_BUFFER   = BUFx12f_ASAP7_75t_R
export FIX_SLEW           = 310
export FIX_SLEW_BUFFER    = BUFx4f_ASAP7_75t_R
export FIX_STREAM_LATE    = 595
export FIX_STREAM_EARLY   = 406
export FIX_SETUP_MARGIN   = 5
export FIX_HOLD_MARGIN    = 8
# Every signal net is routed again (signal). With only the changed nets
# (run R18) or also their neighbours (run R21) unrouted, the router
# stopped on a kept wire (DRT-1231, see fix.tcl).
export FIX_REROUTE        = signal
# Drivers of nets whose sinks see more than VT_SLEW at SS after the
# post-route ECO's route take the next faster flavour (vt_swap.tcl): 10 ps
# under the limit of 320 ps, as FIX_SLEW (run R20: 320.6 ps at one pin).
export VT_SLEW            = 310

export MIN_ROUTING_LAYER  = M2
export MAX_ROUTING_LAYER  = M7
export MIN_CLK_ROUTING_LAYER        = M4
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5
