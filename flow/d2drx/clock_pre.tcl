# ============================================================================
# clock_pre.tcl : scheduled clock pins held off the tree
# ============================================================================

# The partitions' core_clk pins and the SRAM clock pins are not balanced with
# the top's registers: the partitions carry their own insertion, and the SRAMs
# are clocked early on purpose. They are moved to nets of their own here, and
# clock_post.tcl joins them to the built tree at the arrival they need.
set block [ord::get_db_block]

set partition_master d2drx_chan
set sram_master      fakeregfile_128x64

# ============================================================================
# Partition core_clk pins
# ============================================================================

set held_partitions [odb::dbNet_create $block core_clk_partition_held]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $partition_master} continue
    set iterm [$inst findITerm core_clk]
    $iterm disconnect
    $iterm connect $held_partitions
}

# ============================================================================
# SRAM clock pins, one net per SRAM
# ============================================================================

set index 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $sram_master} continue
    set net [odb::dbNet_create $block core_clk_sram_held_$index]
    incr index
    foreach pin {rclk wclk} {
        set iterm [$inst findITerm $pin]
        $iterm disconnect
        $iterm connect $net
    }
    $net setSigType CLOCK
}

$held_partitions setSigType CLOCK
