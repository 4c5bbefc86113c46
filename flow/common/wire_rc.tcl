# ============================================================================
# wire_rc.tcl : layer and wire parasitics for estimates
# ============================================================================

source $::env(PLATFORM_DIR)/setRC.tcl

# The platform takes clock wires at 51 ohm/um. The tree is routed on M5 and
# M6, so M5's own figures are used instead.
set_wire_rc -clock -layer M5

# The platform gives M8 and M9 no resistance, which stops the drop analysis
# of the final report (PSM-0021). These are the extraction rules' figures.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
