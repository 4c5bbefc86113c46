# ============================================================================
# macro_place.tcl : macros, pins, regions and blockages from floorplan.py
# ============================================================================

# Splits every row lying wholly inside y0..y1 into a west and an east part
# that stop short of x0..x1.
proc cut_rows_between {block x0 x1 y0 y1} {
    foreach row [$block getRows] {
        set box [$row getBBox]
        set left [$box xMin]
        set right [$box xMax]
        set y [$box yMin]
        if {$y < $y0 || [$box yMax] > $y1} continue

        set site [$row getSite]
        set step [$site getWidth]
        set name [$row getName]
        set orient [$row getOrient]
        set west_sites [expr {($x0 - $left) / $step}]
        set east_x [expr {$left + (($x1 - $left + $step - 1) / $step) * $step}]
        set east_sites [expr {($right - $east_x) / $step}]

        odb::dbRow_destroy $row
        odb::dbRow_create $block ${name}_west $site $left $y $orient HORIZONTAL $west_sites $step
        odb::dbRow_create $block ${name}_east $site $east_x $y $orient HORIZONTAL $east_sites $step
    }
}

set query_db  $::env(OBJECTS_DIR)/floorplan_query.odb
set plan_file $::env(OBJECTS_DIR)/floorplan_plan.tcl
set planner   [file join [file dirname $::env(MACRO_PLACEMENT_TCL)] floorplan.py]

write_db $query_db
exec openroad -python -exit $planner $query_db $plan_file >@ stdout 2>@ stderr
source $plan_file
