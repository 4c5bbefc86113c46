# ============================================================================
# rename_scan_buffers.tcl : bracket-free names of the scan port buffers
# ============================================================================

# Databases stitched before scan_stitch.tcl named its buffers scan_in_3
# carry names such as scan_input_buffer_scan_in[3], which the SPEF and the
# netlist escape differently, and the top's clock trunks once gave a net its
# driver's name. This renames both in place on RENAME_DB; only names change.
read_db $::env(RENAME_DB)
set block [ord::get_db_block]

set renamed 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![regexp {^scan_(input|output)_buffer_.*\[} $name]} continue
    $inst rename [string map {"[" "_" "]" ""} $name]
    incr renamed
}
foreach net [$block getNets] {
    set name [$net getName]
    if {![regexp {^scan_(in|out)\[\d+\]_buffered$} $name]} continue
    $net rename [string map {"[" "_" "]" ""} $name]
    incr renamed
}
# A net named like an instance reads as a pin in the SPEF (net:node)
foreach net [$block getNets] {
    set name [$net getName]
    if {[$block findInst $name] eq "NULL"} continue
    $net rename ${name}_net
    incr renamed
}

puts "rename_scan_buffers: $renamed names changed"
write_db $::env(RENAME_DB)
