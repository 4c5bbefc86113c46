# ============================================================================
# stage_summary.tcl : slack, skew and cell counts of one stage
# ============================================================================

# Run through the flow's 'run' target with SUMMARY_STAGE naming the database,
# such as 4_cts. Placement parasitics before routing, the stage's SPEF after.
# The flow's SDC is read once, over a database loaded without the stage's
# (load_database.tcl).
source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] load_database.tcl]
set stage $::env(SUMMARY_STAGE)
load_database $stage.odb

set spef $::env(RESULTS_DIR)/$stage.spef
if {[file exists $spef]} {
    read_spef $spef
} elseif {[string index $stage 0] >= 5} {
    estimate_parasitics -global_routing
} else {
    estimate_parasitics -placement
}

set ::clock_tree_built 1
source $::env(MODE_SDC_FILE)

# ============================================================================
# Slack by corner
# ============================================================================

foreach corner $::env(CORNERS) {
    puts [format "summary: %-5s setup WNS %8.1f ps  TNS %10.1f ps  hold WNS %8.1f ps  TNS %10.1f ps" $corner \
        [worst_slack -max -scene $corner] [total_negative_slack -max -scene $corner] \
        [worst_slack -min -scene $corner] [total_negative_slack -min -scene $corner]]
}

# ============================================================================
# Clocks
# ============================================================================

foreach clock [all_clocks] {
    set name [get_name $clock]
    lassign [::clock_arrival::measure $name] name pins means
    if {![dict size $pins]} continue
    foreach corner [dict keys $means] {
        set times {}
        dict for {pin corners} $pins {
            if {[dict exists $corners $corner]} { lappend times [dict get $corners $corner] }
        }
        puts [format "summary: %-9s %-5s registers %5d  latency min %6.1f mean %6.1f max %6.1f ps  spread %6.1f ps" \
            $name $corner [llength $times] \
            [sta::time_sta_ui [tcl::mathfunc::min {*}$times]] [sta::time_sta_ui [dict get $means $corner]] \
            [sta::time_sta_ui [tcl::mathfunc::max {*}$times]] \
            [sta::time_sta_ui [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}]]]
    }

    # latest and earliest registers at the first corner
    set corner [lindex [dict keys $means] 0]
    set ranked {}
    dict for {pin corners} $pins {
        if {[dict exists $corners $corner]} { lappend ranked [list [get_full_name $pin] [dict get $corners $corner]] }
    }
    set ranked [lsort -real -index 1 $ranked]
    foreach entry [concat [lrange $ranked 0 2] [lrange $ranked end-4 end]] {
        puts [format "summary: %-9s %-5s %8.1f ps  %s" $name $corner [sta::time_sta_ui [lindex $entry 1]] [lindex $entry 0]]
    }
}

# ============================================================================
# Cells
# ============================================================================

set block [ord::get_db_block]
set counts [dict create cells 0 hold 0 slvt 0]
set area [dict create cells 0.0 hold 0.0]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} continue
    set size [expr {double([$master getWidth]) * [$master getHeight] / ([$block getDbUnitsPerMicron] ** 2)}]
    dict incr counts cells
    dict set area cells [expr {[dict get $area cells] + $size}]
    if {[regexp {(^|/)hold\d+$} [$inst getName]]} {
        dict incr counts hold
        dict set area hold [expr {[dict get $area hold] + $size}]
    }
    if {[string match *_SL [$master getName]]} { dict incr counts slvt }
}
puts [format "summary: cells %d, area %.1f um2, hold buffers %d (%.1f um2, %.2f%%), SLVT %.1f%%" \
    [dict get $counts cells] [dict get $area cells] [dict get $counts hold] [dict get $area hold] \
    [expr {100.0 * [dict get $area hold] / [dict get $area cells]}] \
    [expr {100.0 * [dict get $counts slvt] / [dict get $counts cells]}]]

# ============================================================================
# Worst paths, on request
# ============================================================================

if {[info exists ::env(SUMMARY_PATHS)] && $::env(SUMMARY_PATHS) > 0} {
    foreach corner $::env(CORNERS) {
        report_checks -path_delay min -scene $corner -group_path_count $::env(SUMMARY_PATHS) \
            -endpoint_path_count 1 -format end
        report_checks -path_delay max -scene $corner -group_path_count $::env(SUMMARY_PATHS) \
            -endpoint_path_count 1 -format end
    }
    report_checks -path_delay min -scene fast -fields {slew cap fanout} -digits 1
}
