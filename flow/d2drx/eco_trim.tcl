# ============================================================================
# eco_trim.tcl : threshold-voltage swaps on the routed ECO top
# ============================================================================

# Run through the flow's 'run' target (make top-eco), after eco.tcl. It reads
# the routed and filled ECO database from ECO_ROUTE_DIR, gives each listed
# instance the listed master, and writes 6_1_fill.odb and its SDC under
# ECO_DIR for the final stage of the ECO variant. A swap is made only between
# flavours of one cell, whose LEF outline and pin shapes are the same, so
# that every routed wire stands and nothing is placed or routed again.
#
# Each entry: instance, its master from eco.tcl, its new master, reason.
set swaps {
    {u_mgmt_decoder/hold12447 HB4xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_L
     "flat timing, setup -4.6 ps at SS, mgmt_req_last to u_mgmt_decoder/index[3]"}
    {u_mgmt_decoder/hold12461 HB4xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_L
     "flat timing, setup -4.0 ps at SS, mgmt_req_last to u_mgmt_decoder/index[4]"}
}
# Both hold buffers come from the ECO's hold repair (111 ps at SS in RVT).
# Flat timing reads these two input paths against the earliest partition
# register clock, about 8 ps later than the top's sign-off, which read them
# at +3.6 and +4.2 ps of setup and +30.6 ps of hold at FF. The LVT flavour
# is faster by about a fifth: flat timing on the sign-off netlist with these
# two masters changed, and the sign-off parasitics, read setup above +12 ps
# on both endpoints and 78 of 78 targets met.

source $::env(SCRIPTS_DIR)/load.tcl
read_db $::env(ECO_ROUTE_DIR)/6_1_fill.odb

set db    [ord::get_db]
set block [ord::get_db_block]

# Outline and pin shapes of a master, as a comparable list
proc footprint {master} {
    set shapes [list [$master getWidth] [$master getHeight]]
    foreach mterm [$master getMTerms] {
        set pin [list [$mterm getName] [$mterm getSigType] [$mterm getIoType]]
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                lappend pin [[$box getTechLayer] getName] \
                    [$box xMin] [$box yMin] [$box xMax] [$box yMax]
            }
        }
        lappend shapes $pin
    }
    return $shapes
}

set errors 0
foreach entry $swaps {
    lassign $entry name from to reason
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        puts "eco_trim: Error: no instance $name"
        incr errors
        continue
    }
    set old [$inst getMaster]
    set new [$db findMaster $to]
    if {[$old getName] ne $from} {
        puts "eco_trim: Error: $name is [$old getName], not $from"
        incr errors
        continue
    }
    if {$new eq "NULL"} {
        puts "eco_trim: Error: no master $to"
        incr errors
        continue
    }
    if {[footprint $old] ne [footprint $new]} {
        puts "eco_trim: Error: $from and $to differ in outline or pin shapes"
        incr errors
        continue
    }
    if {![$inst swapMaster $new]} {
        puts "eco_trim: Error: swapMaster $name to $to failed"
        incr errors
        continue
    }
    puts "eco_trim: $name $from -> $to ($reason)"
}
if {$errors} {
    puts "eco_trim: $errors of [llength $swaps] swaps failed"
    exit 1
}
puts "eco_trim: [llength $swaps] swaps"

file mkdir $::env(ECO_DIR)
write_db $::env(ECO_DIR)/6_1_fill.odb
file copy -force $::env(ECO_ROUTE_DIR)/6_1_fill.sdc $::env(ECO_DIR)/6_1_fill.sdc
