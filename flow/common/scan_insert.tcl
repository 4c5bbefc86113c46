# ============================================================================
# scan_insert.tcl : scan enables onto scan_en, scan inputs freed
# ============================================================================

set block [ord::get_db_block]
set scan_enable [[$block findBTerm $::env(SCAN_ENABLE_PORT)] getNet]

# Synthesis tied SE and SI low inside the kept units, which have no scan_en
# port. This runs ahead of the tie fan-out repair, which would otherwise give
# each of these pins a tie cell of its own.
set ties {}
set enables 0
set inputs 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match "ICG*" $master] && ![string match "SDF*" $master]} continue

  foreach pin {SE SI} {
    set term [$inst findITerm $pin]
    if {$term eq "NULL"} continue
    set net [$term getNet]
    if {$net ne "NULL"} {
      foreach other [$net getITerms] {
        if {[$other isOutputSignal]} { lappend ties [$other getInst] }
      }
      $term disconnect
    }
  }

  # SI stays open until the chains are stitched after global placement
  [$inst findITerm SE] connect $scan_enable
  incr enables
  if {[$inst findITerm SI] ne "NULL"} { incr inputs }
}

# Tie cells left without loads, in netlist order. Sorting the handles would
# order them by memory address, which changes from run to run, and the
# freed database ids, reused later by the tap cells and the clock tree,
# then change the detailed route.
set unique {}
foreach tie $ties {
  dict set unique [$tie getId] $tie
}
set removed 0
foreach tie [dict values $unique] {
  if {![string match "TIE*" [[$tie getMaster] getName]]} continue
  set loads 0
  foreach term [$tie getITerms] {
    set net [$term getNet]
    if {[$term isOutputSignal] && $net ne "NULL"} {
      incr loads [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - 1}]
    }
  }
  if {$loads > 0} continue
  foreach term [$tie getITerms] {
    set net [$term getNet]
    if {[$term isOutputSignal] && $net ne "NULL"} { odb::dbNet_destroy $net }
  }
  odb::dbInst_destroy $tie
  incr removed
}

utl::info FLW 801 "SE on $::env(SCAN_ENABLE_PORT): $enables cells, SI freed: $inputs, tie cells removed: $removed."
