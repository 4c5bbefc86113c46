# ============================================================================
# scan_stitch.tcl : scan chains stitched by placed location
# ============================================================================

set block [ord::get_db_block]
set db [ord::get_db]
set micron [$block getDbUnitsPerMicron]
set buffer_master [$db findMaster $::env(SCAN_BUFFER_CELL)]

# ============================================================================
# Helpers
# ============================================================================

# Boustrophedon through columns, west to east or back.
proc scan_snake {flops width eastward} {
  set keyed {}
  foreach flop $flops {
    lassign $flop inst x y
    set column [expr {int($x / $width)}]
    if {!$eastward} { set column [expr {-$column}] }
    set rank [expr {($column % 2) ? -$y : $y}]
    lappend keyed [list $column $rank $inst]
  }
  return [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $item 2 }]
}

# A chain leaves the east edge along the south half of its band and comes
# back along the north half, so both ends lie near the scan pins.
proc scan_order {flops width} {
  set sorted [lsort -integer -index 2 $flops]
  set half [expr {[llength $sorted] / 2}]
  set out  [scan_snake [lrange $sorted 0 [expr {$half - 1}]] $width 0]
  set back [scan_snake [lrange $sorted $half end] $width 1]
  return [concat $out $back]
}

proc scan_place_near {inst bterm block} {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set core [$block getCoreArea]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - 1000)}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - 1000)}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

proc scan_driver {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} { return $term }
  }
  return "NULL"
}

proc scan_is_buffer {inst} {
  return [string match "BUF*" [[$inst getMaster] getName]]
}

# scan_in[3] becomes scan_in_3. A bracket inside an instance or net name is
# escaped differently in the netlist and in the SPEF, and the two then no
# longer match.
proc scan_port_tag {port} {
  return [string map {"\[" "_" "\]" ""} $port]
}

# Net that feeds the first SI: behind the port buffer, which is added here
# when the placer left the unused input without one.
proc scan_chain_start {block port buffer_master} {
  set bterm [$block findBTerm $port]
  set net [$bterm getNet]
  foreach term [$net getITerms] {
    set inst [$term getInst]
    if {[$term isInputSignal] && [scan_is_buffer $inst]} {
      return [[$inst findITerm Y] getNet]
    }
  }
  set buffer [odb::dbInst_create $block $buffer_master "scan_input_buffer_[scan_port_tag $port]"]
  set buffered [odb::dbNet_create $block "[scan_port_tag $port]_buffered"]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $buffered
  scan_place_near $buffer $bterm $block
  return $buffered
}

# The RTL drives scan_out low. The tie is replaced by the last QN, through
# the port buffer or a new one.
proc scan_chain_end {block port last buffer_master} {
  set bterm [$block findBTerm $port]
  set net [$bterm getNet]
  set load $bterm
  set driver [scan_driver $net]
  while {$driver ne "NULL" && [scan_is_buffer [$driver getInst]]} {
    set load [[$driver getInst] findITerm A]
    set net [$load getNet]
    set driver [scan_driver $net]
  }
  if {$driver eq "NULL" || ![string match "TIE*" [[[$driver getInst] getMaster] getName]]} {
    utl::error FLW 811 "$port is not driven by a tie cell; chains already stitched?"
  }
  set tie [$driver getInst]

  if {$load eq $bterm} {
    $driver disconnect
    set buffer [odb::dbInst_create $block $buffer_master "scan_output_buffer_[scan_port_tag $port]"]
    [$buffer findITerm A] connect $last
    [$buffer findITerm Y] connect $net
    scan_place_near $buffer $bterm $block
  } else {
    $load disconnect
    $load connect $last
  }

  set loads 0
  foreach term [$tie getITerms] {
    if {[$term isOutputSignal] && [$term getNet] ne "NULL"} {
      incr loads [expr {[llength [[$term getNet] getITerms]] + [llength [[$term getNet] getBTerms]] - 1}]
    }
  }
  if {$loads == 0} {
    set orphan [$driver getNet]
    odb::dbInst_destroy $tie
    if {$orphan ne "NULL"} { odb::dbNet_destroy $orphan }
  }
}

# ============================================================================
# Scan flops by domain
# ============================================================================

set scan_flops {}
foreach inst [$block getInsts] {
  if {[string match "SDF*" [[$inst getMaster] getName]]} { dict set scan_flops [$inst getName] $inst }
}

set groups {}
set assigned {}
foreach {clock edge chains} $::env(SCAN_GROUPS) {
  set members {}
  foreach cell [all_registers -cells -${edge}_clock [get_clocks $clock]] {
    set inst [sta::sta_to_db_inst $cell]
    set name [$inst getName]
    if {![dict exists $scan_flops $name] || [dict exists $assigned $name]} continue
    dict set assigned $name 1
    lassign [$inst getLocation] x y
    lappend members [list $inst $x $y]
  }
  lappend groups [list $clock $edge $chains $members]
}

set stray [expr {[dict size $scan_flops] - [dict size $assigned]}]
if {$stray > 0} {
  utl::error FLW 812 "$stray scan flops belong to no group in SCAN_GROUPS."
}

# ============================================================================
# Stitching
# ============================================================================

set column [expr {int($::env(SCAN_COLUMN_UM) * $micron)}]
set chain $::env(SCAN_FIRST_CHAIN)
set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
puts $report [format "%-6s %-10s %-5s %6s  %s" chain clock edge flops "first ... last"]

foreach group $groups {
  lassign $group clock edge chains members
  set bands [lsort -integer -index 2 $members]
  set size [expr {int(ceil(double([llength $bands]) / $chains))}]
  if {$size > $::env(SCAN_MAX_FLOPS)} {
    utl::warn FLW 813 "$clock $edge chains hold $size flops, above $::env(SCAN_MAX_FLOPS)."
  }

  for {set band 0} {$band < $chains} {incr band} {
    set flops [lrange $bands [expr {$band * $size}] [expr {($band + 1) * $size - 1}]]
    set order [scan_order $flops $column]
    set previous [scan_chain_start $block "$::env(SCAN_IN_PORT)\[$chain\]" $buffer_master]

    foreach inst $order {
      [$inst findITerm SI] connect $previous
      set output [$inst findITerm QN]
      if {[$output getNet] eq "NULL"} {
        $output connect [odb::dbNet_create $block "[$inst getName]_scan"]
      }
      set previous [$output getNet]
    }
    scan_chain_end $block "$::env(SCAN_OUT_PORT)\[$chain\]" $previous $buffer_master

    puts $report [format "%-6d %-10s %-5s %6d  %s ... %s" $chain $clock $edge [llength $order] \
      [[lindex $order 0] getName] [[lindex $order end] getName]]
    incr chain
  }
}
close $report
utl::info FLW 814 "Scan chains stitched: [expr {$chain - $::env(SCAN_FIRST_CHAIN)}], flops: [dict size $assigned]."
