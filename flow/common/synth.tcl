# ============================================================================
# synth.tcl : Yosys synthesis with inferred clock gates
# ============================================================================

source $::env(SCRIPTS_DIR)/synth_preamble.tcl
read_checkpoint $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil
hierarchy -check -top $::env(DESIGN_NAME)

# slang hands a black box's generate variables (w and l of d2drx_chan) to its
# instances as parameters, and OpenSTA rejects a parameter on a cell, so they
# are dropped here.
foreach module [env_var_or_empty SYNTH_BLACKBOXES] {
  setparam -unset w -unset l t:$module
}

set synth_args [concat [env_var_or_empty SYNTH_ARGS] \
  -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v]

# ============================================================================
# Coarse synthesis and kept units
# ============================================================================

synth -run :fine
if { $::env(SYNTH_HIERARCHICAL) } {
  convert_liberty_areas
  keep_hierarchy -min_cost $::env(SYNTH_MINIMUM_KEEP_SIZE)
}
synth -flatten -run coarse:fine {*}$synth_args
synth -top $::env(DESIGN_NAME) -run fine: {*}$synth_args

chformal -remove
delete t:\$print
renames -wire
opt -purge

# ============================================================================
# Clock gates
# ============================================================================

# SE is tied low here and moved onto scan_en by the scan script, because the
# kept units have no scan_en port of their own.
clockgate -pos ICGx1_ASAP7_75t_L ENA:CLK:GCLK -tie_lo SE \
  -min_net_size $::env(CLOCK_GATE_MIN_FLOPS)

# ============================================================================
# Flops and logic
# ============================================================================

if { [env_var_exists_and_non_empty LATCH_MAP_FILE] } {
  techmap -map $::env(LATCH_MAP_FILE)
}

# Flops come from the first Vt named, so that they and the clock tree share it.
set flop_lib [lindex $::env(WC_NLDM_DFF_LIB_FILE) 0]
dfflibmap -liberty $flop_lib {*}$lib_dont_use_args
opt

# ============================================================================
# Scan flops
# ============================================================================

# Every plain flop except the SCAN_EXCLUDE names becomes its scan twin here,
# so that the instances keep their names and the SDC objects through layout.
set scan_flops [list t:DFFHQNx*_ASAP7_75t_L t:DFFLQNx*_ASAP7_75t_L %u]
foreach pattern $::env(SCAN_EXCLUDE) {
  lappend scan_flops n:$pattern %d
}
techmap -map $::env(SCAN_MAP_FILE) {*}$scan_flops
setundef -zero

log_cmd abc {*}$abc_args

splitnets
opt_clean -purge
hilomap -singleton \
  -hicell {*}$::env(TIEHI_CELL_AND_PORT) \
  -locell {*}$::env(TIELO_CELL_AND_PORT)
insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)

# ============================================================================
# Reports and netlist
# ============================================================================

tee -o $::env(REPORTS_DIR)/synth_check.txt check
tee -o $::env(REPORTS_DIR)/synth_stat.txt stat {*}$lib_args
check -assert -mapped

write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
