# ============================================================================
# unit_size.tcl : Yosys synthesis that keeps every unit
# ============================================================================

# The flow's settings arrive in the environment from unit_size.py, which
# reads them from the flow's own configuration.
yosys -import

# ============================================================================
# Kit cells and RTL
# ============================================================================

# Reading and synthesis run in two Yosys sessions, as in the flow. The names
# made while reading change the order in which ABC sees the logic, so a single
# session maps the partition to 581 more cells than the flow does.
set checkpoint $::env(SIZE_WORK)/canonical.rtlil

if { $::env(SIZE_STEP) eq "read" } {
  read_liberty -overwrite -setattr liberty_cell -lib {*}$::env(LIB_FILES)
  read_liberty -overwrite -setattr liberty_cell \
    -unit_delay -wb -ignore_miss_func -ignore_buses {*}$::env(LIB_FILES)

  set slang_args [list -D SYNTHESIS --keep-hierarchy --compat=vcs --ignore-assertions \
    --top $::env(DESIGN_NAME) {*}$::env(VERILOG_FILES) $::env(CLKGATE_MAP_FILE)]
  if { [string trim $::env(ADDITIONAL_LIBS)] ne "" } {
    foreach module [tee -q -s result.string select -list-mod =A:liberty_cell] {
      lappend slang_args --blackboxed-module $module
    }
  }
  foreach module $::env(SYNTH_BLACKBOXES) {
    lappend slang_args --blackboxed-module $module
  }
  read_slang {*}$slang_args
  setattr -unset init

  hierarchy -check -top $::env(DESIGN_NAME)
  opt_clean -purge
  write_rtlil $checkpoint
  return
}

read_rtlil $checkpoint
hierarchy -check -top $::env(DESIGN_NAME)

foreach module $::env(SYNTH_BLACKBOXES) {
  setparam -unset w -unset l t:$module
}

# ============================================================================
# Coarse synthesis with every module kept
# ============================================================================

# Every module is kept whatever its size, so that each instance is counted
# on its own. The flow keeps them all too while SYNTH_MINIMUM_KEEP_SIZE is 0.
set synth_args [concat $::env(SYNTH_ARGS) \
  -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v]

synth -run :fine
keep_hierarchy
synth -flatten -run coarse:fine {*}$synth_args
synth -top $::env(DESIGN_NAME) -run fine: {*}$synth_args

chformal -remove
delete t:\$print
# Tcl's own rename would take this command, so it goes through yosys.
yosys rename -wire
opt -purge

# ============================================================================
# Clock gates, flops and scan flops
# ============================================================================

clockgate -pos ICGx1_ASAP7_75t_L ENA:CLK:GCLK -tie_lo SE \
  -min_net_size $::env(CLOCK_GATE_MIN_FLOPS)

set dont_use_args {}
foreach cell $::env(DONT_USE_CELLS) {
  lappend dont_use_args -dont_use $cell
}

techmap -map $::env(LATCH_MAP_FILE)
dfflibmap -liberty [lindex $::env(WC_NLDM_DFF_LIB_FILE) 0] {*}$dont_use_args
opt

set scan_flops [list t:DFFHQNx*_ASAP7_75t_L t:DFFLQNx*_ASAP7_75t_L %u]
foreach pattern $::env(SCAN_EXCLUDE) {
  lappend scan_flops n:$pattern %d
}
techmap -map $::env(SCAN_MAP_FILE) {*}$scan_flops
setundef -zero

# ============================================================================
# Logic mapping
# ============================================================================

set lib_args {}
foreach lib $::env(LIB_FILES) {
  lappend lib_args -liberty $lib
}

set constraints $::env(SIZE_WORK)/abc.constr
set file [open $constraints w]
puts $file "set_driving_cell $::env(ABC_DRIVER_CELL)"
puts $file "set_load $::env(ABC_LOAD_IN_FF)"
close $file

set abc_script $::env(FLOW_HOME)/scripts/abc_speed.script
if { $::env(ABC_AREA) } {
  set abc_script $::env(FLOW_HOME)/scripts/abc_area.script
}
abc -script $abc_script {*}$lib_args {*}$dont_use_args \
  -constr $constraints -D $::env(ABC_CLOCK_PERIOD_IN_PS)

splitnets
opt_clean -purge
hilomap -singleton \
  -hicell {*}$::env(TIEHI_CELL_AND_PORT) \
  -locell {*}$::env(TIELO_CELL_AND_PORT)
insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)

# ============================================================================
# Statistics
# ============================================================================

tee -q -o $::env(SIZE_WORK)/stat.txt stat {*}$lib_args
tee -q -o $::env(SIZE_WORK)/stat.json stat -json {*}$lib_args

# The statistics print large areas with three digits only, so the table
# takes each cell's area from the Liberty data instead.
set file [open $::env(SIZE_WORK)/cell_area.txt w]
foreach cell [tee -q -s result.string select -list-mod =A:liberty_cell] {
  if { [rtlil::has_attr -mod $cell area] } {
    puts $file "$cell [rtlil::get_attr -mod -string $cell area]"
  }
}
close $file
check -assert -mapped
