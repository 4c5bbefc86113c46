# ============================================================================
# clock_post.tcl : partition and SRAM trunks, root delays
# ============================================================================

# The tree builder has clocked the top's registers from the clock mux. Two
# trunks of our own are added here, each a two-level balanced tree over the
# four channel bands: one from the core_clk root to the partitions' core_clk
# pins (before the mux, as the RTL connects them), and one from the mux
# output to the SRAM clock pins. Delay buffers at the three branch roots
# then put the partitions' registers, which lie partition_latency behind
# their pins, on the top's registers, and the SRAM pins sram_advance ahead.
global corner partition_latency partition_pins sram_groups
global tolerance trunk_cell band_cell delay_cell

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set sram_advance 80.0
set tolerance    8.0
set trunk_cell   BUFx12_ASAP7_75t_L
set band_cell    BUFx8_ASAP7_75t_L
set delay_cell   BUFx2_ASAP7_75t_L
set corner       slow

# The balance needs core_clk only, so the functional SDC is read here with
# the mode ports free. The flow's SDC, with scan_clk's port budgets against
# a reference pin, is read once, by post_cts.tcl at the end: OpenSTA cannot
# replace such a delay, and a second reading stopped (sdc.tcl's error).
set ::clock_tree_built 1
set ::scan_ports_free 1
source $::env(FUNC_SDC_FILE)
source $::env(CHAN_LATENCY_FILE)
set partition_latency $::chan_latency(core_clk,$corner)

# ============================================================================
# Helpers
# ============================================================================

# Arrival of core_clk's rising edge at a pin, midway between early and late,
# as the sign-off's port budgets count it.
proc core_arrival {iterm} {
    sta::worst_slack_cmd max
    set pin [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    set vertex [lindex [$pin vertices] 0]
    set times [::clock_arrival::at_vertex $vertex rise]
    if {![dict exists $times core_clk $::corner]} {
        utl::error FLW 930 "core_clk does not reach [sta::get_full_name $pin]."
    }
    return [sta::time_sta_ui [dict get $times core_clk $::corner]]
}

proc mean_arrival {iterms} {
    set sum 0.0
    foreach iterm $iterms {
        set sum [expr {$sum + [core_arrival $iterm]}]
    }
    return [expr {$sum / [llength $iterms]}]
}

proc add_buffer {name master input output x y} {
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    [$inst findITerm A] connect $input
    [$inst findITerm Y] connect $output
    $inst setLocation [expr {round($x)}] [expr {round($y)}]
    $inst setPlacementStatus PLACED
    $output setSigType CLOCK
    return $inst
}

# Moves the loads onto a new net behind a buffer placed at the first load,
# and returns the buffer's input.
proc split_loads {name master net loads} {
    set block [ord::get_db_block]
    set output [odb::dbNet_create $block ${name}_net]
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $output
    }
    lassign [[lindex $loads 0] getAvgXY] found x y
    set inst [add_buffer $name $master $net $output $x $y]
    return [$inst findITerm A]
}

proc centre {iterms} {
    set sum_x 0.0
    set sum_y 0.0
    foreach iterm $iterms {
        lassign [$iterm getAvgXY] found x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    return [list [expr {$sum_x / [llength $iterms]}] [expr {$sum_y / [llength $iterms]}]]
}

# A net never takes its driver's name, because a SPEF node name net:node
# would then read as the pin instance:pin.
#
# A two-level tree over four groups of pins, sorted from south to north: a
# root buffer at the middle, one buffer for each pair of groups halfway
# between them, and one buffer at each group when band_master is given.
# Returns the root buffer's input pin.
proc build_trunk {name root groups x band_master} {
    set block [ord::get_db_block]
    set group_y {}
    foreach group $groups {
        lappend group_y [lindex [centre $group] 1]
    }
    set middle_y [expr {([lindex $group_y 1] + [lindex $group_y 2]) / 2.0}]

    set trunk_net [odb::dbNet_create $block ${name}_net]
    set root_buffer [add_buffer ${name}_root $::trunk_cell $root $trunk_net $x $middle_y]

    foreach {pair first second} {south 0 1 north 2 3} {
        set y [expr {([lindex $group_y $first] + [lindex $group_y $second]) / 2.0}]
        set pair_net [odb::dbNet_create $block ${name}_${pair}_net]
        add_buffer ${name}_$pair $::trunk_cell $trunk_net $pair_net $x $y
        foreach index [list $first $second] {
            set group [lindex $groups $index]
            set net $pair_net
            if {$band_master ne ""} {
                set net [odb::dbNet_create $block ${name}_band${index}_net]
                lassign [centre $group] band_x band_y
                add_buffer ${name}_band$index $band_master $pair_net $net $band_x $band_y
            }
            foreach iterm $group {
                $iterm disconnect
                $iterm connect $net
            }
        }
    }
    return [$root_buffer findITerm A]
}

# Adds delay buffers at a branch root until the branch reaches the target,
# and stops at the buffer count that comes closest.
proc pad_branch {name input measure target} {
    set error [expr {$target - [{*}$measure]}]
    set step 0
    while {$error > $::tolerance && $step < 20} {
        set input [split_loads ${name}_delay$step $::delay_cell [$input getNet] [list $input]]
        estimate_parasitics -placement
        set next [expr {$target - [{*}$measure]}]
        incr step
        if {$next < 0 && -$next > $error} {
            utl::warn FLW 933 "$name overshoots by [format %.1f [expr {-$next}]] ps with $step delay buffers."
        }
        set error $next
    }
    puts [format "clock_post: %s, %d delay buffers, %.1f ps short of its target" $name $step $error]
    return $input
}

# ============================================================================
# Pins of the two trunks
# ============================================================================

set partition_pins {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "d2drx_chan"} continue
    lappend partition_pins [$inst findITerm core_clk]
}
set by_y {apply {{a b} {expr {[lindex [$a getAvgXY] 2] - [lindex [$b getAvgXY] 2]}}}}
set partition_pins [lsort -command $by_y $partition_pins]
if {[llength $partition_pins] != 4} {
    utl::error FLW 931 "Expected four partition core_clk pins, found [llength $partition_pins]."
}

# SRAMs grouped by the partition band that holds them
set sram_pins {}
foreach net [$block getNets] {
    if {![string match core_clk_sram_held_* [$net getName]]} continue
    lappend sram_pins {*}[$net getITerms]
}
set sram_groups {{} {} {} {}}
foreach iterm $sram_pins {
    set y [lindex [$iterm getAvgXY] 2]
    set best 0
    foreach index {0 1 2 3} {
        set distance [expr {abs($y - [lindex [[lindex $partition_pins $index] getAvgXY] 2])}]
        if {$distance < abs($y - [lindex [[lindex $partition_pins $best] getAvgXY] 2])} {
            set best $index
        }
    }
    lset sram_groups $best [concat [lindex $sram_groups $best] [list $iterm]]
}
foreach group $sram_groups {
    if {[llength $group] == 0} {
        utl::error FLW 932 "A channel band holds no SRAM clock pin."
    }
}

# ============================================================================
# Trunks
# ============================================================================

set mux [$block findInst u_core_clk_mux/u_select]
set partition_root [[$mux findITerm A1] getNet]
set sram_root      [[$mux findITerm Y] getNet]

# The top tree's loads on the mux output move behind a root of their own,
# so that it can be delayed apart from the SRAM trunk.
set top_loads {}
foreach iterm [$sram_root getITerms] {
    if {![$iterm isOutputSignal]} {
        lappend top_loads $iterm
    }
}
set top_input [split_loads core_clk_top_root $trunk_cell $sram_root $top_loads]

foreach iterm $partition_pins {
    $iterm disconnect
}
odb::dbNet_destroy [$block findNet core_clk_partition_held]
set trunk_x [expr {[lindex [[lindex $partition_pins 0] getAvgXY] 1] + 2.0 * $dbu}]
set groups {}
foreach iterm $partition_pins {
    lappend groups [list $iterm]
}
set partition_input [build_trunk core_clk_partition $partition_root $groups $trunk_x ""]

set sram_x [lindex [centre $sram_pins] 0]
set sram_input [build_trunk core_clk_sram $sram_root $sram_groups $sram_x $band_cell]
foreach net [$block getNets] {
    if {[string match core_clk_sram_held_* [$net getName]]} {
        odb::dbNet_destroy $net
    }
}
estimate_parasitics -placement

# ============================================================================
# Root delays
# ============================================================================

proc top_mean {} {
    return [mean_clock_arrival core_clk $::corner]
}
proc partition_mean {} {
    return [expr {[mean_arrival $::partition_pins] + $::partition_latency}]
}
proc sram_mean {} {
    set pins {}
    foreach group $::sram_groups {
        lappend pins {*}$group
    }
    return [mean_arrival $pins]
}

set top     [top_mean]
set chan    [partition_mean]
set sram    [sram_mean]
puts [format "clock_post: unpadded, top registers %.1f, partition registers %.1f, SRAM pins %.1f ps" $top $chan $sram]

# The top tree is delayed first, far enough that both trunks are early.
set top_target [tcl::mathfunc::max $top [expr {$chan}] [expr {$sram + $sram_advance}]]
set top_input [pad_branch core_clk_top $top_input top_mean $top_target]
set top [top_mean]

set partition_input [pad_branch core_clk_partition $partition_input partition_mean $top]
set sram_input [pad_branch core_clk_sram $sram_input sram_mean [expr {$top - $sram_advance}]]

# ============================================================================
# Schedule
# ============================================================================

set top [top_mean]
set report [open $::env(REPORTS_DIR)/clock_schedule.txt w]
puts $report "core_clk arrivals at the $corner corner, placement parasitics, midway between early and late"
puts $report [format "%-44s %10s %10s" pin arrival offset]
puts $report [format "%-44s %10.1f %10.1f" "top registers (mean)" $top 0.0]
foreach group $sram_groups {
    foreach iterm $group {
        set arrival [core_arrival $iterm]
        puts $report [format "%-44s %10.1f %10.1f" [[$iterm getInst] getName]/[[$iterm getMTerm] getName] \
            $arrival [expr {$arrival - $top}]]
    }
}
foreach iterm $partition_pins {
    set arrival [expr {[core_arrival $iterm] + $partition_latency}]
    puts $report [format "%-44s %10.1f %10.1f" "[[$iterm getInst] getName] registers (pin + [format %.1f $partition_latency])" \
        $arrival [expr {$arrival - $top}]]
}
close $report
puts [exec cat $::env(REPORTS_DIR)/clock_schedule.txt]

# ============================================================================
# Timing repair against the built tree
# ============================================================================

source [file join [file dirname $::env(POST_CTS_TCL)] .. common post_cts.tcl]
