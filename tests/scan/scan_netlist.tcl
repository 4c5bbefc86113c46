# ============================================================================
# scan_netlist.tcl : netlist of a database without physical cells
# ============================================================================

read_db $::env(SCAN_ODB)

# Masters with no signal pin (taps, fill, decaps)
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    set signals 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} { incr signals }
    }
    if {$signals == 0} { lappend physical [$master getName] }
  }
}

write_verilog -remove_cells $physical $::env(SCAN_NETLIST)
