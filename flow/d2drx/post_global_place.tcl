# ============================================================================
# post_global_place.tcl : scan stitch and the port-buffer fence
# ============================================================================

set block [ord::get_db_block]

# ============================================================================
# Output registers, held through global placement
# ============================================================================

foreach inst [$block getInsts] {
    if {![regexp {^u_stream_out/fa_data\\?\[\d+\\?\]} [$inst getName]]} continue
    if {[$inst getPlacementStatus] eq "FIRM"} {
        $inst setPlacementStatus PLACED
    }
}

source [file join [file dirname $::env(POST_GLOBAL_PLACE_TCL)] .. common scan_stitch.tcl]

# ============================================================================
# Fences
# ============================================================================

# Puts the port buffers of the ports whose names match the pattern into the
# group of a fence region, so that detailed placement keeps them there. The
# group is made here, because the global placer diverges on a fence whose
# group is still empty.
proc fence_port_buffers {block pattern region_name group_name} {
    set group [$block findGroup $group_name]
    if {$group eq "NULL"} {
        set group [odb::dbGroup_create [$block findRegion $region_name] $group_name]
    }
    set fenced 0
    foreach bterm [$block getBTerms] {
        if {![regexp $pattern [$bterm getName]]} continue
        set net [$bterm getNet]
        if {$net eq "NULL"} continue
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![string match BUF* [[$inst getMaster] getName]]} continue
            if {[$inst getGroup] ne "NULL"} continue
            $group addInst $inst
            incr fenced
        }
    }
    utl::info FLW 901 "Port buffers fenced in $group_name: $fenced."
}

fence_port_buffers $block {^(afe|rx_wclk|rx_wrst)\d} port_strip port_buffers
