# ============================================================================
# global_route.tcl : legalization reach for repair buffers
# ============================================================================

# Repair at this stage can drop a buffer of a long reset net over a
# partition, further from a free row than the legalizer's default reach.
# The stage calls detailed_placement without arguments, so it is given the
# same reach as the placement stage here.
if {[info commands detailed_placement_default] eq ""} {
    rename detailed_placement detailed_placement_default
    proc detailed_placement {args} {
        detailed_placement_default -max_displacement {2000 200} {*}$args
    }
}

# Layer capacities as in the partition.
source [file join [file dirname $::env(PRE_GLOBAL_ROUTE_TCL)] .. common route_layers.tcl]
