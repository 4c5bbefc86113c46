# ============================================================================
# pdn.tcl : top supply grid, rails to the M8 and M9 mesh
# ============================================================================

# ============================================================================
# Nets
# ============================================================================

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ============================================================================
# M7 straps between the reserved tracks
# ============================================================================

# M6 and M8 run the same way, so the stack between them needs M7 straps.
# One strap stands in the middle of every free gap between the M7 reservation
# blockages, VSS and VDD in turn, so that no strap takes a reserved track.
# pdngen places a strap's centre at its offset, and drops without a message a
# strap that overlaps a blockage.
set reserved {}
foreach obstruction [[ord::get_db_block] getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] ne "M7"} continue
    lappend reserved [list [$box xMin] [$box xMax]]
}
set reserved [lsort -integer -index 0 $reserved]
if {[llength $reserved] < 2} {
    utl::error FLW 910 "No M7 reservation found; run the floorplan plan first."
}

lassign [lindex $reserved 0] first_left first_right
lassign [lindex $reserved 1] second_left second_right
set cycle      [ord::dbu_to_microns [expr {$second_left - $first_left}]]
set gap_middle [ord::dbu_to_microns [expr {($first_right + $second_left) / 2}]]

set m7_width   0.416
set m7_offset  $gap_middle
set m7_spacing [expr {2 * $cycle - $m7_width}]
set m7_pitch   [expr {4 * $cycle}]

# ============================================================================
# Top region grid and block mesh
# ============================================================================

# M8 and M9 have no resistance in the platform; these are the extraction
# rules' values, needed by the flow's own drop analysis.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

define_pdn_grid -name top -voltage_domains CORE -pins M9

add_pdn_stripe -grid top -layer M1 -width 0.018     -pitch 0.54                             -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018     -pitch 0.54                             -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12      -pitch 5.4       -spacing 0.072         -offset 0.300
add_pdn_stripe -grid top -layer M6 -width 0.288     -pitch 5.4       -spacing 0.096         -offset 0.513
add_pdn_stripe -grid top -layer M7 -width $m7_width -pitch $m7_pitch -spacing $m7_spacing   -offset $m7_offset
add_pdn_stripe -grid top -layer M8 -width 1.6       -pitch 5.4       -spacing 1.1           -offset 1.0
add_pdn_stripe -grid top -layer M9 -width 1.6       -pitch 5.4       -spacing 1.1           -offset 1.0

add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# ============================================================================
# Partitions, supply pins on M6
# ============================================================================

define_pdn_grid -name partitions -voltage_domains CORE -macro -cells d2drx_chan -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.34 0.08}

# ============================================================================
# SRAMs, supply pins on M4
# ============================================================================

define_pdn_grid -name srams -voltage_domains CORE -macro -cells fakeregfile_128x64 -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid srams -layers {M4 M5}
