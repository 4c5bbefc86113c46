# ============================================================================
# config.mk : ORFS settings of the d2drx_chan partition
# ============================================================================

export PLATFORM        = asap7
export DESIGN_NAME     = d2drx_chan
export DESIGN_NICKNAME = d2drx_chan

export VERILOG_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/d2drx_chan.json"))["files"]))')
# The flow's SDC reads the functional one with the mode ports free and adds
# scan_clk; sign-off reads the func and shift SDCs.
export SDC_FILE      = constraints/d2drx_chan.flow.sdc
export MODE_SDC_FILE = constraints/d2drx_chan.flow.sdc
export FUNC_SDC_FILE = $(abspath constraints/d2drx_chan.func.sdc)

# ============================================================================
# Libraries and corners
# ============================================================================

# The first Vt gives the flops and the clock buffers.
export ASAP7_USE_VT   = LVT RVT SLVT
export CORNER         = WC
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES)

# Only the typical view of the abstract uses this corner, for the top's
# sign-off.
export TYP_LIB_FILES  = $(TC_NLDM_LIB_FILES)

export LAYER_PARASITICS_FILE = flow/common/wire_rc.tcl

# ============================================================================
# Synthesis
# ============================================================================

export SYNTH_HDL_FRONTEND      = slang
export SYNTH_SCRIPT            = flow/common/synth.tcl
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SYNTH_ARGS              = -noabc
export ADDER_MAP_FILE          =
export ABC_CLOCK_PERIOD_IN_PS  = 889

# An ICGx1 takes the area of about three enable muxes, so an enable with
# fewer than four flops keeps its mux.
export CLOCK_GATE_MIN_FLOPS    = 4

# ============================================================================
# Floorplan
# ============================================================================

# floorplan.py sizes the core from the scan-inserted area and picks the
# height at which the block is BLOCK_ASPECT times taller than wide: four
# partitions, three channels and two margins high, the port-buffer strip,
# one partition and the top region wide.
export CHAN_UTILIZATION     = 57
export CHAN_MARGIN_UM       = 1.08
export BLOCK_ASPECT         = 2
export BLOCK_PARTITIONS     = 4
export BLOCK_CHANNEL_UM     = 10
export BLOCK_CHANNEL_MAX_UM = 12
export BLOCK_MARGIN_UM      = 2
export BLOCK_STRIP_UM       = 4
export BLOCK_TOP_REGION_UM  = 40
-include $(WORK_HOME)/floorplan/floorplan.mk
export FOOTPRINT_TCL    = $(WORK_HOME)/floorplan/pins.tcl

export PDN_TCL      = flow/d2drx_chan/pdn.tcl
export PDN_M5_STRAP = 0.12 0.072 5.4 0.300
export PDN_M6_STRAP = 0.288 0.096 5.4 0.513

export MIN_ROUTING_LAYER     = M2
export MAX_ROUTING_LAYER     = M6
export MIN_CLK_ROUTING_LAYER = M4

# ============================================================================
# Scan
# ============================================================================

# Synthesis maps flops to scan flops, the floorplan hook connects their SE
# and the stitch hook their SI. Chain 0 holds the falling-edge capture
# registers, chains 1 to 6 the other rx_wclk registers and chain 7 the
# core_clk registers, as the func SDC times the scan ports.
export SCAN_MAP_FILE         = flow/common/scan_flops.v
export PRE_FLOORPLAN_TCL     = flow/common/scan_insert.tcl
export POST_GLOBAL_PLACE_TCL = flow/d2drx_chan/global_place.tcl
export SCAN_ENABLE_PORT      = scan_en
export SCAN_EXCLUDE          = *sync_bit*.stage1
export SCAN_GROUPS           = rx_wclk fall 1 rx_wclk rise 6 core_clk rise 1
export SCAN_IN_PORT          = scan_in
export SCAN_OUT_PORT         = scan_out
export SCAN_FIRST_CHAIN      = 0
export SCAN_MAX_FLOPS        = 1200
export SCAN_COLUMN_UM        = 4
export SCAN_BUFFER_CELL      = BUFx2_ASAP7_75t_L

# ============================================================================
# Placement
# ============================================================================

# Taps and port buffers take the free area to about 61%, and the placer
# raises the density to that (GPL-0302).
export PLACE_DENSITY = 0.57

export POST_RESIZE_TCL       = flow/d2drx_chan/supplies.tcl
export POST_DETAIL_PLACE_TCL = flow/d2drx_chan/supplies.tcl

# ============================================================================
# Clock tree
# ============================================================================

# SLVT buffers, the strongest first, so that the 7,500 rx_wclk sinks over the
# 146 um core see few levels (insertion target 350 ps from the pin).
export CTS_BUF_LIST           = BUFx12_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx4_ASAP7_75t_SL

# Port budgets count from the tree's mean arrival, so timing is repaired only
# after the SDC is read again with the tree built.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = flow/common/post_cts.tcl
export HOLD_SLACK_MARGIN      = 10
export SETUP_SLACK_MARGIN     = 5

# ============================================================================
# Routing, fill and final
# ============================================================================

# On the tree-stage partition, M2 0.7, M3 0.5 and M4 to M6 0.25 halved the
# global route's demand on M2 (148,134 to 73,213) without overflow and with
# 0.6% more wire (route_layers.tcl).
export PRE_GLOBAL_ROUTE_TCL  = flow/common/route_layers.tcl
export GRT_LAYER_ADJUSTMENTS = M2 0.7 M3 0.5 M4-M6 0.25
export SKIP_REPORT_METRICS      = 1

# The kit has no antenna rules and no diode cell, and each antenna check of
# the routed partition took about ten minutes. The flow's last check stays.
export SKIP_ANTENNA_REPAIR          = 1
export SKIP_ANTENNA_REPAIR_POST_DRT = 1
