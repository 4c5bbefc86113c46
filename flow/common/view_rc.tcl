# ============================================================================
# view_rc.tcl : parasitics and ideal input drive for abstracts
# ============================================================================

source [file join [file dirname [info script]] wire_rc.tcl]

# write_timing_model would fold the port driver into every arc, and the top
# adds its own driver, so the views are written with ideal input drive.
set_drive 0 [all_inputs]
