# ============================================================================
# kit_liberty.tcl : the kit's cell Liberty of one process corner
# ============================================================================

# The kit's timing groups on output ports are ignored by every reader.
suppress_msg 1212

proc read_kit_liberty {process} {
    set kit $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
    foreach vt {LVT RVT SLVT} {
        read_liberty $kit/asap7sc7p5t_AO_${vt}_${process}_nldm_211120.lib.gz
        read_liberty $kit/asap7sc7p5t_INVBUF_${vt}_${process}_nldm_220122.lib.gz
        read_liberty $kit/asap7sc7p5t_OA_${vt}_${process}_nldm_211120.lib.gz
        read_liberty $kit/asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib
        read_liberty $kit/asap7sc7p5t_SIMPLE_${vt}_${process}_nldm_211120.lib.gz
    }
}
