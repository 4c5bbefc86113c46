# ============================================================================
# output_registers.tcl : fa_data registers against the east edge
# ============================================================================

# Each fa_data register goes on a free site in the row nearest its own port,
# within column_depth of the east edge, so that channel c's 256 bits stay in
# channel c's band. They are held FIRM through global placement, because a
# fence of them made the placer spill cells over the SRAMs, and
# post_global_place.tcl releases them for legalization and sizing.
set block        [ord::get_db_block]
set dbu          [$block getDbUnitsPerMicron]
set column_depth [expr {round(6.0 * $dbu)}]

# ============================================================================
# Rows and fixed cells near the east edge
# ============================================================================

set east [[$block getCoreArea] xMax]
set rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMax] < $east} continue
    lappend rows [list [$box yMin] [$box xMin] [$box xMax] [[$row getSite] getWidth] [$row getOrient]]
}
set rows [lsort -integer -index 0 $rows]
if {[llength $rows] == 0} {
    utl::error FLW 920 "No row reaches the east edge."
}
set row_height [expr {[lindex $rows 1 0] - [lindex $rows 0 0]}]

set taken [dict create]
foreach inst [$block getInsts] {
    if {![$inst isFixed]} continue
    set box [$inst getBBox]
    if {[$box xMax] < $east - $column_depth} continue
    foreach row $rows {
        set y [lindex $row 0]
        if {[$box yMin] < $y + $row_height && [$box yMax] > $y} {
            dict lappend taken $y [list [$box xMin] [$box xMax]]
        }
    }
}

# ============================================================================
# Registers by port
# ============================================================================

set registers {}
foreach inst [$block getInsts] {
    if {![regexp {^u_stream_out/fa_data\\?\[(\d+)\\?\]} [$inst getName] -> bit]} continue
    if {![[$inst getMaster] isSequential]} continue
    set bterm [$block findBTerm "fa_data\[$bit\]"]
    if {$bterm eq "NULL"} {
        utl::error FLW 921 "No port fa_data\[$bit\] for [$inst getName]."
    }
    set pin [$bterm getBBox]
    lappend registers [list [expr {([$pin yMin] + [$pin yMax]) / 2}] $inst]
}
if {[llength $registers] != 1024} {
    utl::error FLW 922 "Found [llength $registers] fa_data registers, expected 1024."
}

# ============================================================================
# Placement, nearest row first, east-most free site
# ============================================================================

proc free_site {row width occupied limit} {
    lassign $row y left right step
    set x [expr {$left + (($right - $width - $left) / $step) * $step}]
    while {$x >= $limit} {
        set blocked 0
        foreach span $occupied {
            lassign $span x0 x1
            if {$x < $x1 && $x + $width > $x0} {
                set x [expr {$left + (($x0 - $width - $left) / $step) * $step}]
                set blocked 1
                break
            }
        }
        if {!$blocked} {
            return $x
        }
    }
    return ""
}

set displacement 0
foreach entry [lsort -integer -index 0 $registers] {
    lassign $entry target inst
    set width [[$inst getMaster] getWidth]
    set order [lsort -integer -index 1 [lmap row $rows {
        list $row [expr {abs([lindex $row 0] + $row_height / 2 - $target)}]
    }]]
    set placed 0
    foreach candidate $order {
        set row [lindex $candidate 0]
        set y [lindex $row 0]
        set occupied [expr {[dict exists $taken $y] ? [dict get $taken $y] : {}}]
        set x [free_site $row $width $occupied [expr {$east - $column_depth}]]
        if {$x eq ""} continue
        $inst setOrient [lindex $row 4]
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
        dict lappend taken $y [list $x [expr {$x + $width}]]
        set displacement [expr {max($displacement, [lindex $candidate 1])}]
        set placed 1
        break
    }
    if {!$placed} {
        utl::error FLW 923 "No free site for [$inst getName] near the east edge."
    }
}

utl::info FLW 924 "Placed [llength $registers] fa_data registers within\
    [ord::dbu_to_microns $column_depth] um of the east edge,\
    at most [ord::dbu_to_microns $displacement] um from their ports."
