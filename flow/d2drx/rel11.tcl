# ============================================================================
# rel11.tcl : release 1.1 functional ECO on the routed top
# ============================================================================

# Run through the flow's 'run' target in the eco variant (make top-rel11).
# It reads release 1.0's final database and writes 6_1_fill.odb and its SDC
# under ECO_DIR for the final stage of the variant rel11. Every object that
# it changes is found from the RTL's register names.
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

# The one register of an RTL name, its D pin and its output. The flow's
# registers are scan flops with an inverted output (QN).
proc find_register {name} {
    set pattern "^[string map {\[ {\\?\[} \] {\\?\]}} $name](\\$.*)?\$"
    set found {}
    foreach inst [$::block getInsts] {
        if {[regexp $pattern [$inst getName]] && [[$inst getMaster] isSequential]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        utl::error FLW 960 "[llength $found] registers named $name, 1 expected."
    }
    set inst [lindex $found 0]
    set outputs {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            lappend outputs $iterm
        }
    }
    if {[llength $outputs] != 1} {
        utl::error FLW 961 "$name has [llength $outputs] connected outputs, 1 expected."
    }
    set output [lindex $outputs 0]
    if {[[$output getMTerm] getName] ne "QN"} {
        utl::error FLW 962 "$name drives [[$output getMTerm] getName], QN expected."
    }
    set data [$inst findITerm D]
    if {$data eq "NULL" || [$data getNet] eq "NULL"} {
        utl::error FLW 963 "$name has no connected D pin."
    }
    return [list $inst $data $output]
}

foreach inst [$block getInsts] {
    if {[string match rel11_* [$inst getName]]} {
        utl::error FLW 964 "[$inst getName] exists, so the database already holds the ECO."
    }
}

lassign [find_register {u_mgmt_decoder/local_rdata[0]}] rdata_reg rdata_d
lassign [find_register {u_mgmt_decoder/margin[1]}] margin_reg margin_d
lassign [find_register u_core_rst_sync/stage2] reset_reg - reset_qn

# The address register has 17 bits (address[16] is set by the increment
# past 0xFFFF), and the decoder takes their QN nets.
set address_qn {}
for {set bit 0} {$bit < 17} {incr bit} {
    lassign [find_register "u_mgmt_decoder/address\[$bit\]"] - - output
    lappend address_qn [$output getNet]
}
foreach inst [$block getInsts] {
    if {[regexp {^u_mgmt_decoder/address\\?\[(\d+)\\?\]} [$inst getName] - bit]
        && [[$inst getMaster] isSequential] && $bit >= 17} {
        utl::error FLW 965 "[$inst getName] lies beyond the 17 address bits."
    }
}

# rst_n is stage2's QN and is active low. The nets of its buffer tree are
# listed with their polarity.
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
set reset_tree [buffer_tree [$reset_qn getNet]]
puts "rel11: rst_n tree of [llength $reset_tree] nets"

# ============================================================================
# Timing at the changed registers
# ============================================================================

# The D pins of the two registers, found through the registers' database
# objects, since their instance names carry brackets
proc report_data_pins {label} {
    set wanted [list $::rdata_reg $::margin_reg]
    foreach cell [get_cells *] {
        if {[sta::sta_to_db_inst $cell] ni $wanted} continue
        foreach pin [get_pins -of_objects $cell] {
            if {[get_property $pin lib_pin_name] ne "D"} continue
            puts "rel11: $label the change, [get_full_name $pin]"
            report_checks -path_delay max -to $pin -format full_clock_expanded
            report_checks -path_delay min -to $pin -format full_clock_expanded
        }
    }
}
read_spef $::env(RESULTS_DIR)/6_final.spef
report_data_pins before

# ============================================================================
# Placement in free sites
# ============================================================================

# Fill and decap cells are removed first and placed again after the route,
# as in the timing ECO. Each new cell then takes the nearest run of free
# sites to its target.
remove_fillers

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
        utl::error FLW 968 "No free sites for [$inst getName] near ($x, $y)."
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

# ============================================================================
# Netlist change
# ============================================================================

global_route -start_incremental

# The new cells take the threshold flavour of the registers they feed.
set flavour [lindex [split [[$rdata_reg getMaster] getName] _] end]
set touched {}
set added {}

proc new_cell {name cell inputs output} {
    set master [$::db findMaster ${cell}_ASAP7_75t_$::flavour]
    if {$master eq "NULL"} {
        utl::error FLW 969 "No master ${cell}_ASAP7_75t_$::flavour."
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

# The net in front of a register's D pin is cut, so that a gate can sit
# between it and the pin. A net never takes its driver's name (see
# clock_post.tcl), so the new nets are named after the change.
proc split_data {data name} {
    set old [$data getNet]
    set new [odb::dbNet_create $::block $name]
    $data disconnect
    $data connect $new
    dict set ::touched [$old getName] $old
    return [list $old $new]
}

# ID: address 0 reads bit 0 as 1. Each address QN is high when its bit is
# 0, so the AND of all 17 decodes address 0, and bit 0 of the read word
# becomes local_word[0] or that decode.
set groups {{0 4} {5 9} {10 14} {15 16}}
set group_nets {}
foreach group $groups {
    lassign $group low high
    set count [expr {$high - $low + 1}]
    set cell [dict get {2 AND2x2 5 AND5x1} $count]
    set inputs {}
    set pins {A B C D E}
    for {set bit $low} {$bit <= $high} {incr bit} {
        lappend inputs [lindex $pins [expr {$bit - $low}]] [lindex $address_qn $bit]
    }
    set net [odb::dbNet_create $block rel11_address_zero_${low}_${high}]
    new_cell rel11_id_and_${low}_${high} $cell $inputs $net
    lappend group_nets $net
}
set zero_net [odb::dbNet_create $block rel11_address_zero]
new_cell rel11_id_and_all AND4x1 [list A [lindex $group_nets 0] B [lindex $group_nets 1] \
    C [lindex $group_nets 2] D [lindex $group_nets 3]] $zero_net
lassign [split_data $rdata_d rel11_rdata_0_d] rdata_old rdata_new
new_cell rel11_id_or OR2x2 [list A $rdata_old B $zero_net] $rdata_new

# MARGIN: bit 1 of the reset value becomes 1. The old next state is 0 in
# reset, so ORing in the active-high reset sets the bit and leaves it as it
# was otherwise.
lassign [centre [list $margin_d]] margin_x margin_y
set tap ""
foreach entry $reset_tree {
    lassign $entry net inverted
    if {$inverted} continue
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        lassign [$iterm getAvgXY] found x y
        set distance [expr {abs($x - $margin_x) + abs($y - $margin_y)}]
        if {$tap eq "" || $distance < [lindex $tap 0]} {
            set tap [list $distance $net]
        }
    }
}
set reset_net [lindex $tap 1]
puts "rel11: MARGIN reset taps [$reset_net getName], [format %.1f [expr {[lindex $tap 0] / 1000.0}]] um away"
set reset_active [odb::dbNet_create $block rel11_reset_active]
new_cell rel11_margin_inv INVx1 [list A $reset_net] $reset_active
lassign [split_data $margin_d rel11_margin_1_d] margin_old margin_new
new_cell rel11_margin_or OR2x2 [list A $margin_old B $reset_active] $margin_new

# ============================================================================
# Cells left without loads
# ============================================================================

# None is expected, since every changed net keeps its driver's load through
# the new gate. A driver whose every output lost its loads would be removed.
set unloaded 0
dict for {name net} $touched {
    set loads 0
    set drivers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr loads
        } elseif {[$iterm isOutputSignal]} {
            lappend drivers [$iterm getInst]
        }
    }
    if {$loads == 0 && [llength [$net getBTerms]] == 0} {
        foreach inst $drivers {
            puts "rel11: [$inst getName] has no loads and is removed"
            odb::dbInst_destroy $inst
            incr unloaded
        }
    }
}

# ============================================================================
# Placement
# ============================================================================

foreach inst $added {
    set name [$inst getName]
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
    lassign [centre $pins] x y
    place_near $inst $x $y
    lassign [$inst getLocation] at_x at_y
    puts [format "rel11: %-20s %-20s at (%.3f, %.3f)" $name [[$inst getMaster] getName] \
        [expr {$at_x / 1000.0}] [expr {$at_y / 1000.0}]]
}
puts "rel11: [llength $added] cells added, $unloaded removed"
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
puts "rel11: [dict size $touched] nets to route"

global_route -end_incremental

set arguments ""
append_env_var arguments dbProcessNode -db_process_node 1
append_env_var arguments VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var arguments VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var arguments DISABLE_VIA_GEN -disable_via_gen 0
append_env_var arguments REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1

# On release 1.0's top the first iterations report about 500 spacing
# violations on M1 and M2 between untouched signal wires and the supply
# rails, and the fourth clears them. Each iteration's report is kept.
detailed_route -output_drc $::env(REPORTS_DIR)/rel11_route_drc.rpt {*}$arguments -verbose 1 \
    -drc_report_iter_step 1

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
# wires' patches. Written after it, the top failed sign-off's minimum-area
# and corner-spacing rules on M2 to M6.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(REPORTS_DIR)/rel11_extracted.spef
write_spef $spef
read_spef $spef
report_data_pins after
report_worst_slack -max
report_worst_slack -min
