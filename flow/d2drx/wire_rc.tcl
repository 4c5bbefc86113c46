# ============================================================================
# wire_rc.tcl : top-level parasitics for estimates
# ============================================================================

source [file join [file dirname [info script]] .. common wire_rc.tcl]

# Global-route estimates read the layers' figures. On the routed top of
# make signoff at 2c1f938 they gave 1.32 times the wire capacitance that the
# routed SPEF holds (600 signal nets, summed), so hold repair at global
# route left 28.9 ps misses at SS into the partitions' scan_in pins. The
# layers' capacitance is scaled to the routed figure. The clock and signal
# wire figures above are set before the scaling and keep the platform's.
set routed_to_estimate 0.76

set tech [ord::get_db_tech]
foreach name {M2 M3 M4 M5 M6 M7} {
    set layer [$tech findLayer $name]
    foreach scene [sta::scenes] {
        set resistance  [est::layer_resistance $layer $scene]
        set capacitance [est::layer_capacitance $layer $scene]
        est::set_layer_rc_cmd $layer $scene $resistance [expr {$capacitance * $routed_to_estimate}]
    }
}
