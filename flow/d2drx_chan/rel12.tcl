# ============================================================================
# rel12.tcl : release 1.2 functional ECO on the routed partition
# ============================================================================

# Run through the flow's 'run' target in the base variant (make chan-rel12).
# It reads release 1.0's final partition and writes 6_1_fill.odb and its SDC
# under ECO_DIR for the final stage of the variant rel12. Every object that
# it changes is found from the RTL's register and port names.
source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] .. common load_database.tcl]
load_database 6_final.odb

set ::clock_tree_built 1
source $::env(MODE_SDC_FILE)

set db    [ord::get_db]
set block [ord::get_db_block]

# ============================================================================
# Queries
# ============================================================================

# The one register of an RTL name and its QN or D pin. The flow's registers
# are scan flops with an inverted output (QN).
proc find_register {name} {
    set pattern "^[string map {\[ {\\?\[} \] {\\?\]} . {\.}} $name](\\$.*)?\$"
    set found {}
    foreach inst [$::block getInsts] {
        if {[regexp $pattern [$inst getName]] && [[$inst getMaster] isSequential]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        utl::error FLW 970 "[llength $found] registers named $name, 1 expected."
    }
    return [lindex $found 0]
}

proc register_pin {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        utl::error FLW 971 "[$inst getName] has no connected $pin pin."
    }
    return $iterm
}

foreach inst [$block getInsts] {
    if {[string match rel12_* [$inst getName]]} {
        utl::error FLW 972 "[$inst getName] exists, so the database already holds the ECO."
    }
}

# ch_error's register and the deskew bit of CTRL (bit 3)
set error_reg  [find_register u_regs/ch_error]
set error_d    [register_pin $error_reg D]
set deskew_reg [find_register {u_regs/ctrl[3]}]
set deskew_qn  [[register_pin $deskew_reg QN] getNet]

# The fill register of every data lane, whose QN nets are all high at fill 0
set lanes 16
set fill_bits 5
set fill_qn {}
for {set lane 0} {$lane < $lanes} {incr lane} {
    set nets {}
    for {set bit 0} {$bit < $fill_bits} {incr bit} {
        lappend nets [[register_pin [find_register "lane\[$lane\].u_buf/fill\[$bit\]"] QN] getNet]
    }
    lappend fill_qn $nets
}
foreach inst [$block getInsts] {
    if {[regexp {^lane\\?\[\d+\\?\]\.u_buf/fill\\?\[(\d+)\\?\]} [$inst getName] - bit]
        && [[$inst getMaster] isSequential] && $bit >= $fill_bits} {
        utl::error FLW 973 "[$inst getName] lies beyond the $fill_bits fill bits."
    }
}

# Each read-request port drives one input buffer, whose output net is taken.
proc port_buffer_net {name} {
    set bterm [$::block findBTerm $name]
    if {$bterm eq "NULL"} {
        utl::error FLW 974 "No port $name."
    }
    set loads {}
    foreach iterm [[$bterm getNet] getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    if {[llength $loads] != 1} {
        utl::error FLW 975 "Port $name drives [llength $loads] pins, 1 expected."
    }
    set inst [[lindex $loads 0] getInst]
    set cell [lindex [get_lib_cells -quiet [[$inst getMaster] getName]] 0]
    if {$cell eq "" || ![get_property $cell is_buffer]} {
        utl::error FLW 976 "Port $name drives [[$inst getMaster] getName], a buffer expected."
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            return [$iterm getNet]
        }
    }
    utl::error FLW 977 "The buffer of port $name drives no net."
}
set rd_en_net [port_buffer_net ch_rd_en]
set rd_go_net [port_buffer_net ch_rd_go]

# The core-domain reset is stage2's QN of u_crst_sync and is active low. The
# nets of its buffer tree are listed with their polarity.
proc buffer_tree {net} {
    set tree [list [list $net 0]]
    set queue $tree
    while {[llength $queue] > 0} {
        set queue [lassign $queue head]
        lassign $head net inverted
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set cell [lindex [get_lib_cells -quiet [[$inst getMaster] getName]] 0]
            if {$cell eq ""} continue
            if {[get_property $cell is_buffer]} {
                set flip 0
            } elseif {[get_property $cell is_inverter]} {
                set flip 1
            } else {
                continue
            }
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    set entry [list [$output getNet] [expr {$inverted ^ $flip}]]
                    lappend tree $entry
                    lappend queue $entry
                }
            }
        }
    }
    return $tree
}
set reset_qn [[register_pin [find_register u_crst_sync/stage2] QN] getNet]
set reset_tree [buffer_tree $reset_qn]
puts "rel12: core reset tree of [llength $reset_tree] nets"

# ============================================================================
# Timing at the changed register
# ============================================================================

proc report_error_pin {label} {
    foreach cell [get_cells *] {
        if {[sta::sta_to_db_inst $cell] ne $::error_reg} continue
        foreach pin [get_pins -of_objects $cell] {
            if {[get_property $pin lib_pin_name] ne "D"} continue
            puts "rel12: $label the change, [get_full_name $pin]"
            report_checks -path_delay max -to $pin -format full_clock_expanded
            report_checks -path_delay min -to $pin -format full_clock_expanded
        }
    }
}
read_spef $::env(RESULTS_DIR)/6_final.spef
report_error_pin before

# ============================================================================
# Placement in free sites
# ============================================================================

# Fill and decap cells are removed first and placed again after the route.
# Each new cell then takes the nearest run of free sites to its target, two
# sites clear of every other cell. A new cell that abutted a flop left the
# flop's SE pin without an access point (DRT-1231) in the third iteration of
# the route.
remove_fillers
set clear_sites 2

set rows {}
foreach row [$block getRows] {
    set site [$row getSite]
    lappend rows [list $row [lindex [$row getOrigin] 1] [$site getWidth] [$site getHeight]]
}
set rows [lsort -integer -index 1 $rows]
set row_height [lindex $rows 0 3]
set row_base   [lindex $rows 0 1]

# Instances and hard blockages by row, as {x_min x_max inst}, with an empty
# inst for a blockage
set row_objects [dict create]
proc add_to_rows {box inst} {
    set first [expr {max(0, ([$box yMin] - $::row_base) / $::row_height)}]
    set last  [expr {([$box yMax] - 1 - $::row_base) / $::row_height}]
    for {set index $first} {$index <= $last} {incr index} {
        dict lappend ::row_objects [expr {$::row_base + $index * $::row_height}] \
            [list [$box xMin] [$box xMax] $inst]
    }
}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "NONE"} continue
    add_to_rows [$inst getBBox] $inst
}
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} continue
    add_to_rows [$blockage getBBox] ""
}

proc place_near {inst x y} {
    set width [[$inst getMaster] getWidth]
    set best {}
    foreach entry $::rows {
        lassign $entry row row_y site_width height
        set dy [expr {abs($row_y - $y)}]
        if {$best ne "" && $dy >= [lindex $best 0]} continue
        if {$dy > 20 * $height} continue
        set origin_x [lindex [$row getOrigin] 0]
        set row_end [expr {$origin_x + [$row getSiteCount] * $site_width}]
        set blocked {}
        if {[dict exists $::row_objects $row_y]} {
            foreach object [dict get $::row_objects $row_y] {
                lappend blocked [lrange $object 0 1]
            }
        }
        set blocked [lsort -integer -index 0 $blocked]
        lappend blocked [list $row_end $row_end]
        set free_start $origin_x
        foreach interval $blocked {
            lassign $interval low high
            set start [expr {$origin_x + int(ceil(double($free_start - $origin_x) / $site_width)) * $site_width}]
            set end [expr {min($low, $row_end)}]
            if {$free_start > $origin_x} {
                set start [expr {$start + $::clear_sites * $site_width}]
            }
            if {$low < $row_end} {
                set end [expr {$end - $::clear_sites * $site_width}]
            }
            if {$end - $start >= $width} {
                set want [expr {$origin_x + round(double($x - $width / 2 - $origin_x) / $site_width) * $site_width}]
                set at [expr {min(max($want, $start), $end - $width)}]
                set at [expr {$origin_x + (($at - $origin_x) / $site_width) * $site_width}]
                if {$at >= $start} {
                    set cost [expr {$dy + abs($at + $width / 2 - $x)}]
                    if {$best eq "" || $cost < [lindex $best 0]} {
                        set best [list $cost $row $row_y $at]
                    }
                }
            }
            set free_start [expr {max($free_start, $high)}]
        }
    }
    if {$best eq ""} {
        utl::error FLW 978 "No free sites for [$inst getName] near ($x, $y)."
    }
    lassign $best cost row row_y at
    $inst setOrient [$row getOrient]
    $inst setLocation $at $row_y
    $inst setPlacementStatus PLACED
    add_to_rows [$inst getBBox] $inst
}

proc centre {iterms} {
    set sum_x 0.0
    set sum_y 0.0
    foreach iterm $iterms {
        lassign [$iterm getAvgXY] found x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    return [list [expr {round($sum_x / [llength $iterms])}] [expr {round($sum_y / [llength $iterms])}]]
}

# The placed pins on a cell's nets, apart from its own
proc neighbour_pins {inst} {
    set pins {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        foreach other [$net getITerms] {
            if {[$other getInst] ne $inst && [[$other getInst] getPlacementStatus] ne "NONE"} {
                lappend pins $other
            }
        }
    }
    return $pins
}

# ============================================================================
# Netlist change
# ============================================================================

global_route -start_incremental

# The new cells take the threshold flavour of the register they feed.
set flavour [lindex [split [[$error_reg getMaster] getName] _] end]
set touched {}
set added {}

proc new_cell {name cell inputs output} {
    set master [$::db findMaster ${cell}_ASAP7_75t_$::flavour]
    if {$master eq "NULL"} {
        utl::error FLW 979 "No master ${cell}_ASAP7_75t_$::flavour."
    }
    set inst [odb::dbInst_create $::block $master $name]
    foreach {pin net} $inputs {
        [$inst findITerm $pin] connect $net
        dict set ::touched [$net getName] $net
    }
    [$inst findITerm Y] connect $output
    dict set ::touched [$output getName] $output
    lappend ::added $inst
    return $inst
}

# A lane reads empty when CTRL.DESKEW, ch_rd_en and ch_rd_go are set and its
# fill is 0. ch_error's register takes the OR of that over the lanes as well,
# and its synchronous reset still clears it, so the term is ANDed with the
# core reset.
set pins {A B C D E}
set zero_nets {}
for {set lane 0} {$lane < $lanes} {incr lane} {
    set inputs {}
    foreach pin $pins net [lindex $fill_qn $lane] {
        lappend inputs $pin $net
    }
    set net [odb::dbNet_create $block rel12_lane_${lane}_empty]
    new_cell rel12_empty_and_$lane AND5x1 $inputs $net
    lappend zero_nets $net
}

set group_nets {}
for {set group 0} {$group < 4} {incr group} {
    set inputs {}
    foreach pin {A B C D} net [lrange $zero_nets [expr {4 * $group}] [expr {4 * $group + 3}]] {
        lappend inputs $pin $net
    }
    set net [odb::dbNet_create $block rel12_lanes_empty_$group]
    new_cell rel12_empty_or_$group OR4x1 $inputs $net
    lappend group_nets $net
}
set any_net [odb::dbNet_create $block rel12_lane_empty]
new_cell rel12_empty_or_all OR4x1 [list A [lindex $group_nets 0] B [lindex $group_nets 1] \
    C [lindex $group_nets 2] D [lindex $group_nets 3]] $any_net

set deskew_net [odb::dbNet_create $block rel12_deskew]
new_cell rel12_deskew_inv INVx1 [list A $deskew_qn] $deskew_net

# The reset tap is the tree's non-inverted net nearest to ch_error's register.
lassign [centre [list $error_d]] error_x error_y
set tap ""
foreach entry $reset_tree {
    lassign $entry net inverted
    if {$inverted} continue
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        lassign [$iterm getAvgXY] found x y
        set distance [expr {abs($x - $error_x) + abs($y - $error_y)}]
        if {$tap eq "" || $distance < [lindex $tap 0]} {
            set tap [list $distance $net]
        }
    }
}
set reset_net [lindex $tap 1]
puts "rel12: the core reset taps [$reset_net getName], [format %.1f [expr {[lindex $tap 0] / 1000.0}]] um away"

set empty_read [odb::dbNet_create $block rel12_empty_read]
new_cell rel12_empty_read_and AND5x1 [list A $any_net B $deskew_net C $rd_en_net \
    D $rd_go_net E $reset_net] $empty_read

# The net in front of the D pin is cut, so that the OR sits between it and
# the pin.
set error_old [$error_d getNet]
set error_new [odb::dbNet_create $block rel12_error_d]
$error_d disconnect
$error_d connect $error_new
dict set touched [$error_old getName] $error_old
new_cell rel12_error_or OR2x2 [list A $error_old B $empty_read] $error_new

# ============================================================================
# Placement
# ============================================================================

# Cells are placed in the order they were made, so that each gate of the OR
# tree sees its placed inputs.
foreach inst $added {
    lassign [centre [neighbour_pins $inst]] x y
    place_near $inst $x $y
    lassign [$inst getLocation] at_x at_y
    puts [format "rel12: %-24s %-20s at (%.3f, %.3f)" [$inst getName] [[$inst getMaster] getName] \
        [expr {$at_x / 1000.0}] [expr {$at_y / 1000.0}]]
}
puts "rel12: [llength $added] cells added"
check_placement -verbose

# ============================================================================
# Routing of the changed nets
# ============================================================================

dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "rel12: [dict size $touched] nets to route"

global_route -end_incremental

# The router reads the clock tree's wires at its double-spacing rule as
# violations at ICG and buffer pins beside the rails, and routes those nets
# again (D2DRX Flow Notes, section 5.4). The rule is taken off for the route
# and put back on the same nets afterwards, so that only the changed nets
# are routed.
set ruled {}
foreach net [$block getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule ne "NULL"} {
        lappend ruled [list $net $rule]
        $net setNonDefaultRule NULL
    }
}
puts "rel12: rule taken off [llength $ruled] nets for the route"

set arguments ""
append_env_var arguments dbProcessNode -db_process_node 1
append_env_var arguments VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var arguments VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var arguments DISABLE_VIA_GEN -disable_via_gen 0
append_env_var arguments REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1

detailed_route -output_drc $::env(REPORTS_DIR)/rel12_route_drc.rpt {*}$arguments -verbose 1 \
    -drc_report_iter_step 1

foreach entry $ruled {
    lassign $entry net rule
    $net setNonDefaultRule $rule
}

# ============================================================================
# Fill and write
# ============================================================================

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

file mkdir $::env(ECO_DIR)
write_db $::env(ECO_DIR)/6_1_fill.odb
file copy -force $::env(RESULTS_DIR)/6_1_fill.sdc $::env(ECO_DIR)/6_1_fill.sdc

# ============================================================================
# Timing of the change
# ============================================================================

# The database is written first, because extract_parasitics drops the
# wires' patches.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(REPORTS_DIR)/rel12_extracted.spef
write_spef $spef
read_spef $spef
report_error_pin after
report_worst_slack -max
report_worst_slack -min
