# ============================================================================
# write_views.tcl : one hand-off SDC or Liberty view per session
# ============================================================================

# Run by flow/views.mk. VIEW_TASK is sdc (one mode) or liberty (one corner,
# and the LEF abstract when VIEW_LEF is set).
set task    $::env(VIEW_TASK)
set level   $::env(VIEW_LEVEL)
set process $::env(VIEW_PROCESS)
set output  $::env(VIEW_OUT)

foreach path [list $::env(VIEW_ODB) $::env(VIEW_SPEF) $::env(VIEW_SDC)] {
    if {![file readable $path]} {
        puts "write_views: no $path"
        exit 1
    }
}

# ============================================================================
# Libraries of the corner
# ============================================================================

source [file join [file dirname [info script]] kit_liberty.tcl]
read_kit_liberty $process
set kit $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

# The SRAM's typical view serves every corner. The top reads the partition's
# Liberty view of the same corner.
if {$level eq "d2drx"} {
    read_liberty $kit/fakeregfile_128x64.lib
    read_liberty $::env(VIEW_CHAN_LIB)
}

# ============================================================================
# Database, parasitics and constraints
# ============================================================================

read_db $::env(VIEW_ODB)
read_spef $::env(VIEW_SPEF)

set ::clock_tree_built 1
if {$task eq "sdc"} {
    source $::env(VIEW_SDC)
    write_sdc -no_timestamp $output
    puts "write_views: $level [file tail $output] from [file tail $::env(VIEW_SDC)]"
    exit 0
}

# write_timing_model would count a source latency into every arc.
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

# ============================================================================
# Timing model and abstract
# ============================================================================

write_timing_model -library_name ${level}_$process -cell_name $level $output
puts "write_views: $level [file tail $output] at $process"

if {[info exists ::env(VIEW_LEF)] && $::env(VIEW_LEF) ne ""} {
    write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
    puts "write_views: $level [file tail $::env(VIEW_LEF)]"
}
