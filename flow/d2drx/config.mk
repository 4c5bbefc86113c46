# ============================================================================
# config.mk : ORFS settings of the d2drx top level
# ============================================================================

export PLATFORM        = asap7
export DESIGN_NAME     = d2drx
export DESIGN_NICKNAME = d2drx

TOP_FLOW_DIR := $(dir $(lastword $(MAKEFILE_LIST)))
COMMON_DIR   := $(TOP_FLOW_DIR)../common

RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
# The flow's SDC reads the functional one with the mode ports free and adds
# scan_clk; sign-off reads the func and shift SDCs.
export SDC_FILE      = constraints/d2drx.flow.sdc
export MODE_SDC_FILE = constraints/d2drx.flow.sdc
export FUNC_SDC_FILE = $(abspath constraints/d2drx.func.sdc)

# ============================================================================
# Partition abstract and SRAMs
# ============================================================================

# rules.mk passes the partition's abstract from its own build, and its Liberty
# view stands in for the partition's RTL. With CHAN_BLACKBOX = 1 the RTL's
# ports alone make the black box, so that CI can synthesize the top before the
# partition has an abstract.
SRAM_LEF = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
SRAM_LIB = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib

ifeq ($(CHAN_BLACKBOX),1)
  export VERILOG_FILES    = $(RTL_FILES)
  export SYNTH_BLACKBOXES = d2drx_chan
  CHAN_LEF      :=
  CHAN_SLOW_LIB :=
  CHAN_FAST_LIB :=
else
  ifeq ($(strip $(CHAN_LEF)$(CHAN_SLOW_LIB)$(CHAN_FAST_LIB)),)
    $(error CHAN_LEF, CHAN_SLOW_LIB and CHAN_FAST_LIB are not set; run make chan-abstract first)
  endif
  export VERILOG_FILES = $(filter-out %/d2drx_chan.sv,$(RTL_FILES))
endif

export ADDITIONAL_LEFS = $(SRAM_LEF) $(CHAN_LEF)
export ADDITIONAL_LIBS = $(SRAM_LIB) $(CHAN_SLOW_LIB)
export GDS_ALLOW_EMPTY = fake.*

# ============================================================================
# Libraries and corners
# ============================================================================

# The SRAMs have a typical view only, which serves both corners.
export ASAP7_USE_VT   = LVT RVT SLVT
export CORNER         = WC
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(SRAM_LIB) $(CHAN_SLOW_LIB)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(SRAM_LIB) $(CHAN_FAST_LIB)

export LAYER_PARASITICS_FILE = $(TOP_FLOW_DIR)wire_rc.tcl

# ============================================================================
# Synthesis
# ============================================================================

export SYNTH_HDL_FRONTEND      = slang
export SYNTH_SCRIPT            = $(COMMON_DIR)/synth.tcl
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SYNTH_ARGS              = -noabc
export ADDER_MAP_FILE          =
export ABC_CLOCK_PERIOD_IN_PS  = 889
export CLOCK_GATE_MIN_FLOPS    = 4

# ============================================================================
# Floorplan
# ============================================================================

# The partition's floorplan.py derives the 2:1 outline, its channels, the
# strip and the top region together with the partition, and writes them to
# block.mk. floorplan.py here checks the abstract against them.
-include $(CHAN_BLOCK_MK)

# The rows start two rows above the south edge: a rail on the die's edge
# lies half outside it, and pdngen drops its vias to the straps (PSM-0069).
export DIE_AREA  = 0 0 $(BLOCK_WIDTH_UM) $(BLOCK_HEIGHT_UM)
export CORE_AREA = 0 0.54 $(BLOCK_WIDTH_UM) $(BLOCK_HEIGHT_UM)

export MACRO_PLACEMENT_TCL = $(TOP_FLOW_DIR)macro_place.tcl
export MACRO_PLACE_HALO    = 1 1
export MACRO_ROWS_HALO_X   = 1
export MACRO_ROWS_HALO_Y   = 1

export PDN_TCL = $(TOP_FLOW_DIR)pdn.tcl

export MIN_ROUTING_LAYER     = M2
export MAX_ROUTING_LAYER     = M7
export MIN_CLK_ROUTING_LAYER = M4

# ============================================================================
# Scan
# ============================================================================

# The top's own registers are all on core_clk and fill chains 32 to 35.
export SCAN_MAP_FILE     = $(COMMON_DIR)/scan_flops.v
export PRE_FLOORPLAN_TCL = $(COMMON_DIR)/scan_insert.tcl
export SCAN_ENABLE_PORT  = scan_en
export SCAN_EXCLUDE      = *sync_bit*.stage1
export SCAN_GROUPS       = core_clk rise 4
export SCAN_IN_PORT      = scan_in
export SCAN_OUT_PORT     = scan_out
export SCAN_FIRST_CHAIN  = 32
export SCAN_MAX_FLOPS    = 1200
export SCAN_COLUMN_UM    = 4
export SCAN_BUFFER_CELL  = BUFx4_ASAP7_75t_L

# ============================================================================
# Placement
# ============================================================================

export BUFFER_PORTS_ARGS      = -buffer_cell BUFx4_ASAP7_75t_L
export PRE_GLOBAL_PLACE_TCL   = $(TOP_FLOW_DIR)output_registers.tcl
export POST_GLOBAL_PLACE_TCL  = $(TOP_FLOW_DIR)post_global_place.tcl
export PLACE_DENSITY          = 0.45
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1

# Repair buffers on the reset nets from the west strip land over a partition,
# where the nearest free row is further than the default 500 sites.
export DETAIL_PLACEMENT_ARGS  = -max_displacement {2000 200}

# ============================================================================
# Clock tree
# ============================================================================

# The tree builder clocks the top's registers only. clock_post.tcl then adds
# the partition trunk and the SRAM offsets, balances the root against the
# partitions' own latency (CHAN_LATENCY_FILE, from the partition's routed
# database) and repairs timing with the SDC read again.
export CTS_BUF_LIST           = BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L
export PRE_CTS_TCL            = $(TOP_FLOW_DIR)clock_pre.tcl
export POST_CTS_TCL           = $(TOP_FLOW_DIR)clock_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export HOLD_SLACK_MARGIN      = 10
# Flat timing reads the paths into a partition and from the management ports
# about 5 ps worse than the top's sign-off with the partition's views (run
# record 2026-12-21-signoff-views: +2.0 ps at sign-off, -2.7 ps flat), so the
# top repairs setup to 10 ps, at the tree, at global route and in the ECO.
export SETUP_SLACK_MARGIN     = 10
export CHAN_LATENCY_FILE

# ============================================================================
# Routing, fill and final
# ============================================================================

export PRE_GLOBAL_ROUTE_TCL     = $(TOP_FLOW_DIR)global_route.tcl
export GRT_LAYER_ADJUSTMENTS    = M2 0.7 M3 0.5 M4-M7 0.25
export SKIP_REPORT_METRICS      = 1

# The kit has no antenna rules and no diode cell, and each antenna check of
# the routed partition took about ten minutes. The flow's last check stays.
export SKIP_ANTENNA_REPAIR          = 1
export SKIP_ANTENNA_REPAIR_POST_DRT = 1
export ADDITIONAL_GDS           = $(CHAN_GDS)
