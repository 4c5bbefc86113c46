# ============================================================================
# global_place.tcl : d2drx_chan hook after global placement
# ============================================================================

source flow/common/scan_stitch.tcl

# Buffers from timing-driven placement and stitching join the supply nets
global_connect
