# ============================================================================
# supplies.tcl : supply pins of cells added by repair
# ============================================================================

# ORFS connects supplies only in its final report, so placed databases would
# carry repair buffers without VDD and VSS.
global_connect
