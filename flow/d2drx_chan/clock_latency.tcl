# ============================================================================
# clock_latency.tcl : partition clock latency for the top's tree
# ============================================================================

# Run through the flow's 'run' target with one corner, once per corner. The
# mean arrival at the registers, from the clock pin, is appended to
# LATENCY_FILE for the top's clock_post.tcl, and the number of core_clk
# registers for the top's eco.tcl.
# The functional SDC alone is read (load_database.tcl).
source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] .. common load_database.tcl]
load_database $::env(VIEW_STAGE).odb

set spef $::env(RESULTS_DIR)/$::env(VIEW_STAGE).spef
if {[file exists $spef]} {
    read_spef $spef
} else {
    estimate_parasitics -placement
}

set ::clock_tree_built 1
source $::env(MODE_SDC_FILE)
set_clock_latency -source 0 [all_clocks]

set corner $::env(CORNERS)
set file [open $::env(LATENCY_FILE) a]
foreach clock {core_clk rx_wclk} {
    set mean [mean_clock_arrival $clock]
    puts $file [format "set ::chan_latency(%s,%s) %.1f" $clock $corner $mean]
    puts [format "clock_latency: %s at %s, %.1f ps" $clock $corner $mean]
}

# Register count behind core_clk, for the top's flat mean arrival (eco.tcl)
lassign [::clock_arrival::measure core_clk] name pins means
set registers [dict size $pins]
puts $file [format "set ::chan_registers(core_clk,%s) %d" $corner $registers]
puts [format "clock_latency: core_clk reaches %d registers" $registers]
close $file
