# ============================================================================
# wire_rc.tcl : layer and wire parasitics for estimates
# ============================================================================

source $::env(PLATFORM_DIR)/setRC.tcl

# The platform takes clock wires at 51 ohm/um. The tree is routed on M5 and
# M6, so M5's own figures are used instead.
set_wire_rc -clock -layer M5
