# ============================================================================
# image.tcl : placement picture of the partition
# ============================================================================

read_db $::env(IMAGE_ODB)

# The display controls only exist once the GUI has started, so the drawing
# runs as the script that gui::show starts with.
proc save_placement {} {
  gui::clear_highlights -1
  gui::clear_selections
  gui::fit

  # Cell outlines only
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Misc/Scale bar" visible true

  # Units in the order of the data flow, one highlight group each
  set group 0
  foreach pattern {u_capture/* loop* u_repair/* lane*u_align/* lane*u_buf/* u_count_buf/* u_mon/* u_regs/*} {
    select -type Inst -name $pattern -highlight [expr {$group % 8}]
    incr group
  }

  # About 1600 pixels across the die
  set width [ord::dbu_to_microns [[[ord::get_db_block] getDieArea] dx]]
  save_image -resolution [expr {$width / 1600.0}] $::env(IMAGE_FILE)
}

gui::show save_placement false
