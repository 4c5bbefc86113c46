# ============================================================================
# config.mk : flow settings for the broken floorplan case
# ============================================================================

export PLATFORM          = asap7
export DESIGN_NAME       = d2drx_chan
export CHAN_UTILIZATION  = 57
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export SCAN_ENABLE_PORT  = scan_en
export SCAN_EXCLUDE      = *sync_bit*.stage1
export SCAN_GROUPS       = rx_wclk fall 1 rx_wclk rise 6 core_clk rise 1
export SCAN_IN_PORT      = scan_in
export SCAN_OUT_PORT     = scan_out
export SCAN_FIRST_CHAIN  = 0
