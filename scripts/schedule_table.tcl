# ============================================================================
# schedule_table.tcl : clock arrivals and slacks of the scheduled pins
# ============================================================================

# One level and one corner per session, run by schedule_table.py. Records go
# to SCHEDULE_RECORDS, one per line: a kind, a name and values in ps and um2.
set level   $::env(SCHEDULE_LEVEL)
set process $::env(SCHEDULE_PROCESS)
set records [open $::env(SCHEDULE_RECORDS) w]

proc record {args} {
    puts $::records [join $args \t]
    flush $::records
}

proc ps {seconds} {
    return [format %.2f [sta::time_sta_ui $seconds]]
}

foreach path [list $::env(SCHEDULE_NETLIST) $::env(SCHEDULE_SPEF) $::env(SCHEDULE_SDC)] {
    if {![file readable $path]} {
        record error missing $path
        exit 1
    }
}

# ============================================================================
# Libraries, netlist, parasitics and constraints
# ============================================================================

source [file join [file dirname [info script]] kit_liberty.tcl]
read_kit_liberty $process
set kit $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
if {$level eq "d2drx"} {
    read_liberty $kit/fakeregfile_128x64.lib
    read_liberty $::env(SCHEDULE_CHAN_LIB)
}

read_verilog $::env(SCHEDULE_NETLIST)
link_design $level
read_spef $::env(SCHEDULE_SPEF)

set ::clock_tree_built 1
read_sdc $::env(SCHEDULE_SDC)
set_propagated_clock [all_clocks]

# ============================================================================
# Helpers
# ============================================================================

# Arrival of a clock's rising edge at a pin, midway between early and late,
# as the sign-off's port budgets count it
proc arrival {pin clock} {
    sta::worst_slack_cmd max
    set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    if {![dict exists $times $clock]} {
        return ""
    }
    return [ps [lindex [dict values [dict get $times $clock]] 0]]
}

# Worst slack of the paths that the arguments select, or "none"
proc worst {side args} {
    set worst ""
    foreach end [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack {*}$args] {
        set slack [$end slack]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
    }
    return [expr {$worst eq "" ? "none" : [ps $worst]}]
}

# repair_timing -hold names each cell it inserts holdN. The chain of such
# cells in front of each pin is counted once.
proc hold_cells {pins} {
    set found {}
    foreach pin $pins {
        set net [get_nets -quiet -of_objects $pin]
        while {$net ne ""} {
            set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
            if {[llength $driver] != 1} break
            set cell [get_cells -of_objects $driver]
            set name [get_full_name $cell]
            if {![regexp {(^|/)hold\d+$} $name] || [dict exists $found $name]} break
            dict set found $name [get_property [get_lib_cells -of_objects $cell] area]
            set net [get_nets -quiet -of_objects [get_pins -of_objects $cell -filter "direction == input"]]
        }
    }
    set area 0.0
    foreach value [dict values $found] {
        set area [expr {$area + $value}]
    }
    return [list [dict size $found] [format %.3f $area]]
}

# Latencies of every register's active edge: {clock {pin ps}}
proc register_latencies {} {
    set found {}
    dict for {clock pins} [::clock_arrival::latencies {fakeregfile_128x64 d2drx_chan}] {
        dict for {pin corners} $pins {
            dict set found $clock [sta::get_full_name $pin] [ps [lindex [dict values $corners] 0]]
        }
    }
    return $found
}

# ============================================================================
# Partition: wire-loop registers against the rx_wclk mean
# ============================================================================

if {$level eq "d2drx_chan"} {
    set latencies [register_latencies]
    foreach clock {core_clk rx_wclk} {
        if {![dict exists $latencies $clock]} {
            record error clock $clock
            exit 1
        }
        set times [dict values [dict get $latencies $clock]]
        record mean $clock [format %.2f [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]] [llength $times]
    }

    set loop_pins {}
    dict for {pin time} [dict get $latencies rx_wclk] {
        if {[regexp {^loop\[\d+\]\.u_loop/} $pin]} {
            record sink loop $pin $time
            lappend loop_pins $pin
        }
    }
    set loop_cells [get_cells -of_objects [get_pins $loop_pins]]
    set loop_inputs [get_pins -of_objects $loop_cells -filter "direction == input && name == D"]
    record paths loop setup [worst max -to $loop_inputs]
    record paths loop hold [worst min -to $loop_inputs]
    record hold loop {*}[hold_cells $loop_inputs]
    close $records
    exit 0
}

# ============================================================================
# Top: the mean of its own registers
# ============================================================================

set latencies [register_latencies]
set times [dict values [dict get $latencies core_clk]]
record mean core_clk [format %.2f [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]] [llength $times]

# ============================================================================
# SRAM clock pins
# ============================================================================

set srams [get_cells -hierarchical -filter "ref_name == fakeregfile_128x64" *]
set sram_clocks {}
set sram_inputs {}
foreach sram $srams {
    set name [get_full_name $sram]
    foreach pin {rclk wclk} {
        set clock_pin [get_pins $name/$pin]
        record pin sram $name/$pin [arrival $clock_pin core_clk]
        lappend sram_clocks $clock_pin
    }
    set inputs [get_pins -of_objects $sram -filter "direction == input"]
    set inputs [lsearch -all -inline -not -regexp [lmap pin $inputs {get_full_name $pin}] {/(rclk|wclk)$}]
    set inputs [get_pins $inputs]
    set outputs [get_pins -of_objects $sram -filter "direction == output"]
    record paths $name input_setup [worst max -to $inputs]
    record paths $name input_hold [worst min -to $inputs]
    record paths $name output_setup [worst max -through $outputs]
    record paths $name output_hold [worst min -through $outputs]
    lappend sram_inputs {*}$inputs
}
record hold sram {*}[hold_cells $sram_inputs]

# Run registers: the registers that the SRAM read data reaches
set read_data [get_pins -of_objects $srams -filter "direction == output"]
set run_cells {}
foreach end [find_timing_paths -path_delay max -through $read_data -group_path_count 100000 \
        -endpoint_path_count 1 -unique_paths_to_endpoint] {
    dict set run_cells [get_full_name [[$end pin] instance]] 1
}
set run_count 0
dict for {pin time} [dict get $latencies core_clk] {
    if {[dict exists $run_cells [get_full_name [[sta::find_pin $pin] instance]]]} {
        record sink run $pin $time
        incr run_count
    }
}
if {!$run_count} {
    record error run registers
}

# ============================================================================
# Partition core_clk pins and the delay buffers of the trunks
# ============================================================================

set partition_inputs {}
foreach partition [get_cells -hierarchical -filter "ref_name == d2drx_chan" *] {
    set name [get_full_name $partition]
    record pin partition $name/core_clk [arrival [get_pins $name/core_clk] core_clk]

    set inputs {}
    foreach pin [get_pins -of_objects $partition -filter "direction == input"] {
        if {[regexp {/(ch_\w+|core_rst_n)(\[\d+\])?$} [get_full_name $pin]]} {
            lappend inputs $pin
        }
    }
    set outputs {}
    foreach pin [get_pins -of_objects $partition -filter "direction == output"] {
        if {[regexp {/ch_\w+(\[\d+\])?$} [get_full_name $pin]]} {
            lappend outputs $pin
        }
    }
    record paths $name input_setup [worst max -to $inputs]
    record paths $name input_hold [worst min -to $inputs]
    record paths $name output_setup [worst max -through $outputs]
    record paths $name output_hold [worst min -through $outputs]
    lappend partition_inputs {*}$inputs
}
record hold partition {*}[hold_cells $partition_inputs]

foreach branch {top partition sram} {
    set cells [get_cells -quiet core_clk_${branch}_delay*]
    set area 0.0
    foreach cell $cells {
        set area [expr {$area + [get_property [get_lib_cells -of_objects $cell] area]}]
    }
    record delay $branch [llength $cells] [format %.3f $area]
}
close $records
