# ============================================================================
# image.tcl : placement picture of the top level
# ============================================================================

read_db $::env(IMAGE_ODB)

# The display controls only exist once the GUI has started, so the drawing
# runs as the script that gui::show starts with.
proc save_placement {} {
  gui::clear_highlights -1
  gui::clear_selections
  gui::fit

  # Cell and macro outlines only
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Misc/Scale bar" visible true

  # Units from west to east, one highlight group each
  set group 0
  foreach pattern {input* u_eyescan/* u_repair_ctrl/* u_mgmt_decoder/* u_stream_out/* u_reg_arb*} {
    select -type Inst -name $pattern -highlight [expr {$group % 8}]
    incr group
  }

  # About 800 pixels across the die
  set width [ord::dbu_to_microns [[[ord::get_db_block] getDieArea] dx]]
  save_image -resolution [expr {$width / 800.0}] $::env(IMAGE_FILE)
}

gui::show save_placement false
