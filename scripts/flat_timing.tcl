# ============================================================================
# flat_timing.tcl : flat timing and clock targets of the block
# ============================================================================

# One mode and one corner per session. scripts/flat_timing.py runs the
# sessions and passes the paths it was given, in which {mode}, {corner} and
# {process} stand for the session's own (func, slow, SS).
set mode    [expr {[info exists ::env(FLAT_MODE)] ? $::env(FLAT_MODE) : "func"}]
set corner  [expr {[info exists ::env(FLAT_CORNER)] ? $::env(FLAT_CORNER) : "slow"}]
set process [dict get {slow SS fast FF} $corner]

proc setting {name default} {
    set value $default
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        set value $::env($name)
    }
    return [string map [list "{mode}" $::mode "{corner}" $::corner "{process}" $::process] $value]
}

set top    build/flow_top/results/asap7/d2drx/eco
set chan   build/flow/d2drx_chan/results/asap7/d2drx_chan/base

set top_netlist  [setting FLAT_TOP_NETLIST $top/6_final.v]
set chan_netlist [setting FLAT_CHAN_NETLIST $chan/6_final.v]
set top_spef     [setting FLAT_TOP_SPEF $top/6_final.spef]
set chan_spef    [setting FLAT_CHAN_SPEF $chan/6_final.spef]
set sdc_file     [setting FLAT_SDC constraints/d2drx.$mode.sdc]
set pin_file     [setting FLAT_SCHEDULED ""]
set reports      [setting FLAT_REPORTS build/flat_timing/reports]

set session $mode/$corner
set prefix  $reports/$mode.$corner
file mkdir $reports

# ============================================================================
# Clock targets (ps)
# ============================================================================

# D2DRX Specification, section 10.2
set word_insertion_limit 350.0
set core_insertion_limit 595.0
set domain_skew_limit    80.0
set core_skew_limit      100.0
set offset_limit         110.0

set failures 0
set targets  0

proc result {passed target figure} {
    global session failures targets
    incr targets
    if {!$passed} {
        incr failures
    }
    puts [format "%s  %-10s  %-52s  %s" [expr {$passed ? "PASS" : "FAIL"}] $session $target $figure]
}

proc finish {} {
    global session failures targets
    puts "flat_timing $session: $targets targets, $failures failed"
    exit [expr {$failures ? 1 : 0}]
}

proc ps {seconds} {
    return [sta::time_sta_ui $seconds]
}

# ============================================================================
# Inputs
# ============================================================================

set inputs [list $top_netlist $chan_netlist $top_spef $chan_spef $sdc_file]
if {$pin_file ne ""} {
    lappend inputs $pin_file
}
set missing {}
foreach path $inputs {
    if {![file readable $path]} {
        lappend missing $path
    }
}
if {[llength $missing]} {
    result 0 "input files" "missing: [join $missing {, }]"
    finish
}

# ============================================================================
# Libraries
# ============================================================================

source [file join [file dirname [info script]] kit_liberty.tcl]
# Cell libraries first, so that the session keeps their ps and fF units.
read_kit_liberty $process
set kit $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

# The SRAM has a typical view only, which serves both corners.
read_liberty $kit/fakeregfile_128x64.lib

# ============================================================================
# Netlists
# ============================================================================

read_verilog $top_netlist
read_verilog $chan_netlist
link_design d2drx

# A cell without a Liberty view would cut every path through it. Tap and
# filler cells have no pins and are left alone.
set unknown {}
foreach cell [get_cells -hierarchical *] {
    if {[get_property $cell is_hierarchical]} continue
    if {[get_property $cell liberty_cell] ne "NULL"} continue
    if {[llength [get_pins -quiet -of_objects $cell]]} {
        dict incr unknown [get_property $cell ref_name]
    }
}

set partitions {}
foreach cell [get_cells -quiet -filter "ref_name == d2drx_chan" *] {
    if {[get_property $cell is_hierarchical]} {
        lappend partitions [get_full_name $cell]
    }
}

result [expr {[llength $partitions] == 4 && ![dict size $unknown]}] "netlist" \
    "partitions [join $partitions { }]; cells without a view: [expr {[dict size $unknown] ? $unknown : 0}]"

# ============================================================================
# Parasitics
# ============================================================================

read_spef $top_spef
foreach partition $partitions {
    read_spef -path $partition $chan_spef
}

# ============================================================================
# Constraints
# ============================================================================

set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# OCV as the sign-off applies it, and 10% on the typical-only SRAM.
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

set sram_cells [get_lib_cells fakeregfile_128x64/fakeregfile_128x64]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late  1.10 -cell_delay $sram_cells

# ============================================================================
# Partition crossings
# ============================================================================

# The partition's functional SDC bounds its crossings between rx_wclk and
# core_clk and takes their hold checks off (section Crossings between rx_wclk
# and core_clk there). The same exceptions are applied to each copy here,
# with the copy's own word clock, so that the flat session times the copies
# as the partition's own sign-off does. Shift mode has none.
proc partition_cells {partition patterns} {
    set found {}
    foreach cell [get_cells $partition/*] {
        set name [get_name $cell]
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                lappend found $cell
                break
            }
        }
    }
    return $found
}

if {$mode eq "func"} {
    set core_period [get_property [get_clocks core_clk] period]
    set excepted 0
    foreach partition $partitions {
        set channel [string index $partition end]
        set word_clock [get_clocks rx_wclk$channel]
        set word_period [get_property $word_clock period]
        set functional [list $word_clock [get_clocks core_clk]]

        set stages  [partition_cells $partition {*sync_bit*stage1}]
        set storage [partition_cells $partition {*storage*word*}]
        set held    [partition_cells $partition {u_regs/ctrl* u_regs/retire_reg* u_regs/mon_reg* u_regs/gain_reg*}]
        if {![llength $stages] || ![llength $storage] || ![llength $held]} {
            result 0 "partition crossings" "$partition: first stages [llength $stages], storage words [llength $storage], held registers [llength $held]"
            continue
        }
        set stage_inputs [get_pins -of_objects $stages -filter "direction == input && name == D"]

        set_max_delay $core_period -ignore_clock_latency -from $functional -to $stage_inputs
        set_false_path -hold -from $functional -to $stage_inputs
        set_max_delay $core_period -ignore_clock_latency -from $storage -to [get_clocks core_clk]
        set_false_path -hold -from $storage -to [get_clocks core_clk]
        set_max_delay $word_period -ignore_clock_latency -from $held -to $word_clock
        set_false_path -hold -from $held -to $word_clock
        incr excepted [expr {[llength $stage_inputs] + [llength $storage] + [llength $held]}]
    }
    puts "flat_timing: partition crossing exceptions on $excepted pins and cells"
}

# ============================================================================
# Annotation
# ============================================================================

sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]

set annotation_file $prefix.parasitics.rpt
set stream [open $annotation_file w]
puts $stream $annotation
close $stream

# Drivers without a load (spare clock loads, unused ports) have no
# parasitics to read and are counted apart.
set loaded   0
set unloaded 0
set listing  0
foreach line [split $annotation \n] {
    if {[regexp {^Found (\d+) unannotated drivers} $line -> listed]} {
        set listing 1
        continue
    }
    if {[regexp {^Found (\d+) partially unannotated drivers} $line -> partial]} {
        set listing 2
        continue
    }
    if {$listing != 1 || [string trim $line] eq ""} continue

    set driver [sta::find_pin [string trim $line]]
    if {$driver eq "NULL"} {
        incr loaded
        continue
    }
    set has_load 0
    set pins [$driver connected_pin_iterator]
    while {[$pins has_next]} {
        set pin [$pins next]
        if {($pin ne $driver) && [$pin is_load] && ([$pin is_leaf] || [$pin is_top_level_port])} {
            set has_load 1
            break
        }
    }
    $pins finish
    incr [expr {$has_load ? "loaded" : "unloaded"}]
}

if {![info exists partial] || $listed != $loaded + $unloaded} {
    result 0 "parasitic annotation" "report not understood, see $annotation_file"
} else {
    result [expr {$loaded == 0 && $partial == 0}] "parasitic annotation" \
        "unannotated nets with loads $loaded, partly annotated $partial, without loads $unloaded"
}

# ============================================================================
# Setup and hold
# ============================================================================

set paths_file $prefix.paths.rpt
file delete $paths_file

# The timer gives a huge slack where nothing is constrained.
foreach side {max min} check {setup hold} {
    set worst [sta::worst_slack_cmd $side]
    if {$worst > 1e-3} {
        result 0 "$check slack" "no constrained path"
        continue
    }
    set total   [ps [sta::total_negative_slack_cmd $side]]
    set count   [sta::endpoint_violation_count $side]
    set worst   [ps $worst]
    result [expr {$worst >= 0.0}] "$check slack" \
        [format "worst %+.1f ps, TNS %.1f ps, %d violating endpoints" $worst $total $count]

    # The ten worst endpoints, each with its worst path. Every search frees
    # the path ends of the one before, so the endpoints are collected first.
    set stream [open $paths_file a]
    puts $stream [format "%s\n%s %s, ten worst endpoints\n%s" [string repeat = 76] $session $check [string repeat = 76]]
    close $stream

    set endpoints {}
    foreach end [find_timing_paths -path_delay $side -group_path_count 10 -sort_by_slack] {
        set pin [$end pin]
        if {$pin ni $endpoints && [llength $endpoints] < 10} {
            lappend endpoints $pin
        }
    }
    foreach pin $endpoints {
        report_checks -path_delay $side -to $pin -format full_clock_expanded \
            -fields {slew capacitance fanout} -digits 1 >> $paths_file
    }
}

# ============================================================================
# Clock measures
# ============================================================================

# The clock targets are functional, so shift mode ends here.
if {$mode ne "func"} {
    finish
}

# Latency of the clock's edge at a pin, midway between its earliest and
# latest arrival, as the sign-off takes it for the mean arrival (ps).
proc latency {pin clock edge} {
    set mark  [dict get {rise ^ fall v} $edge]
    set start [[sta::find_clock $clock] time $edge]
    set early {}
    set late  {}
    set vertex [lindex [$pin vertices] 0]
    foreach transition {rise fall} {
        foreach side {min max} {
            set paths [$vertex path_iterator $transition $side]
            while {[$paths has_next]} {
                set path [$paths next]
                if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock (prop|ideal)\)} [$path tag] -> name at]} continue
                if {$name ne $clock || $at ne $mark} continue
                lappend [expr {$side eq "min" ? "early" : "late"}] [expr {[$path arrival] - $start}]
            }
            $paths finish
        }
    }
    if {![llength $early] || ![llength $late]} {
        return ""
    }
    return [ps [expr {([tcl::mathfunc::min {*}$early] + [tcl::mathfunc::max {*}$late]) / 2.0}]]
}

proc partition_of {name} {
    foreach partition $::partitions {
        if {[string match "$partition/*" $name]} {
            return $partition
        }
    }
    return top
}

# Register clock pins: clock, partition, edge, latency
set sinks {}
foreach clock [lmap object [all_clocks] {get_name $object}] {
    foreach edge {rise fall} {
        foreach pin [all_registers -edge_triggered -${edge}_clock $clock -clock_pins] {
            set name [get_full_name $pin]
            dict set sinks $name [list $clock [partition_of $name] $edge [latency $pin $clock $edge]]
        }
    }
}

# Scheduled pins: SRAM clock pins and the optional list of patterns
set scheduled {}
set sram_pins {}
foreach sram [get_cells -hierarchical -filter "ref_name == fakeregfile_128x64" *] {
    foreach pin [get_pins -of_objects $sram] {
        if {[get_property $pin lib_pin_name] in {rclk wclk}} {
            set name [get_full_name $pin]
            dict set scheduled $name [list core_clk top rise [latency $pin core_clk rise]]
            dict unset sinks $name
            lappend sram_pins $name
        }
    }
}

if {$pin_file ne ""} {
    set stream [open $pin_file]
    set patterns [split [read $stream] \n]
    close $stream
    foreach pattern $patterns {
        set pattern [string trim $pattern]
        if {$pattern eq ""} continue
        set matched 0
        dict for {name sink} $sinks {
            if {[string match $pattern $name]} {
                dict set scheduled $name $sink
                dict unset sinks $name
                incr matched
            }
        }
        if {!$matched} {
            result 0 "scheduled pattern $pattern" "matches no register clock pin"
        }
    }
}

# A register that the clock does not reach cannot be judged.
set unclocked {}
dict for {name sink} [dict merge $sinks $scheduled] {
    if {[lindex $sink 3] eq ""} {
        lappend unclocked $name
    }
}
if {[llength $unclocked]} {
    result 0 "clock arrival" "[llength $unclocked] clock pins without an arrival, first [lindex $unclocked 0]"
    finish
}

# The first cell that a pin's net reaches, inside the named scope, and the
# clock's latency there. Insertion counts from that cell, so that the driving
# cell which the SDC puts on a port, a model of the outside, stays out, with
# the few microns of wire between the pin and the cell.
proc entry_cell {pin clock scope} {
    set entry ""
    set entry_time ""
    set pins [$pin connected_pin_iterator]
    while {[$pins has_next]} {
        set other [$pins next]
        set name [get_full_name $other]
        if {[$other is_load] && [$other is_leaf] && [string match "$scope*" $name]} {
            set time [latency $other $clock rise]
            if {$time ne "" && ($entry eq "" || $time < $entry_time)} {
                set entry $name
                set entry_time $time
            }
        }
    }
    $pins finish
    return [list $entry $entry_time]
}

# Latencies of the sinks that match clock and partition (* for any)
proc select {clock partition} {
    set found {}
    dict for {name sink} $::sinks {
        lassign $sink sink_clock sink_partition edge time
        if {[string match $clock $sink_clock] && [string match $partition $sink_partition]} {
            dict set found $name $time
        }
    }
    return $found
}

set clocks_file $prefix.clocks.rpt
set clocks_report [open $clocks_file w]

proc spread {label selected} {
    set times [dict values $selected]
    set low  [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    foreach name [dict keys $selected] {
        if {[dict get $selected $name] == $low}  { set earliest $name }
        if {[dict get $selected $name] == $high} { set latest $name }
    }
    puts $::clocks_report [format "%-28s %6d pins  min %7.1f  mean %7.1f  max %7.1f  skew %6.1f ps" \
        $label [llength $times] $low $mean $high [expr {$high - $low}]]
    puts $::clocks_report [format "%-28s earliest %s\n%-28s latest   %s" "" $earliest "" $latest]
    return [list $low $mean $high]
}

# ============================================================================
# core_clk through the hierarchy
# ============================================================================

set core [select core_clk *]
if {![dict size $core]} {
    result 0 "core_clk registers" "none found"
    finish
}
lassign [spread "core_clk, all levels" $core] low mean high

# Scheduled registers count for insertion, the SRAM pins do not.
lassign [entry_cell [sta::find_pin core_clk] core_clk ""] entry entry_time
if {$entry eq ""} {
    result 0 "insertion core_clk from port" "the port's net reaches no clocked cell"
    finish
}
puts $clocks_report [format "%-28s entry    %s at %.1f ps" "" $entry $entry_time]
set insertion [expr {$high - $entry_time}]
foreach name [dict keys $scheduled] {
    lassign [dict get $scheduled $name] clock partition edge time
    if {$clock eq "core_clk" && $name ni $sram_pins} {
        set insertion [expr {max($insertion, $time - $entry_time)}]
    }
}
result [expr {$insertion <= $core_insertion_limit}] "insertion core_clk from port" \
    [format "%.1f ps, limit %.0f" $insertion $core_insertion_limit]
result [expr {$high - $low <= $core_skew_limit}] "skew core_clk through the hierarchy" \
    [format "%.1f ps over %d pins, limit %.0f" [expr {$high - $low}] [dict size $core] $core_skew_limit]

# ============================================================================
# Partition domains
# ============================================================================

foreach partition $partitions {
    set domains {}
    dict for {name sink} $sinks {
        if {[lindex $sink 1] eq $partition} {
            dict incr domains [lindex $sink 0]
        }
    }
    if {![dict exists $domains core_clk] || [dict size $domains] < 2} {
        result 0 "domains in $partition" "clocks found: [dict keys $domains]"
        continue
    }

    foreach clock [lsort [dict keys $domains]] {
        set selected [select $clock $partition]
        lassign [spread "$clock, $partition" $selected] low mean high
        result [expr {$high - $low <= $domain_skew_limit}] "skew $clock in $partition" \
            [format "%.1f ps over %d pins, limit %.0f" [expr {$high - $low}] [dict size $selected] $domain_skew_limit]
        if {$clock eq "core_clk"} continue

        lassign [entry_cell [get_pins $partition/rx_wclk] $clock $partition/] entry entry_time
        if {$entry eq ""} {
            result 0 "insertion $clock from $partition/rx_wclk" "the pin's net reaches no clocked cell"
            continue
        }
        puts $clocks_report [format "%-28s entry    %s at %.1f ps" "" $entry $entry_time]
        set insertion [expr {$high - $entry_time}]
        foreach name [dict keys $scheduled] {
            lassign [dict get $scheduled $name] other other_partition edge time
            if {$other eq $clock && $other_partition eq $partition} {
                set insertion [expr {max($insertion, $time - $entry_time)}]
            }
        }
        result [expr {$insertion <= $word_insertion_limit}] "insertion $clock from $partition/rx_wclk" \
            [format "%.1f ps, limit %.0f" $insertion $word_insertion_limit]
    }
}

# ============================================================================
# Scheduled offsets
# ============================================================================

# Each offset counts from the mean of its own clock's other registers, so a
# negative figure is an advance.
result [expr {[llength $sram_pins] == 16}] "SRAM clock pins" "[llength $sram_pins] found, 16 expected"

puts $clocks_report "\nScheduled pins, offset from the mean of their clock (ps)"
foreach name [lsort [dict keys $scheduled]] {
    lassign [dict get $scheduled $name] clock partition edge time
    if {![info exists means($clock)]} {
        set others [dict values [select $clock *]]
        set means($clock) [expr {[tcl::mathop::+ {*}$others] / [llength $others]}]
    }
    set offset [expr {$time - $means($clock)}]
    puts $clocks_report [format "  %-60s %-10s %7.1f  offset %+7.1f" $name $clock $time $offset]
    result [expr {abs($offset) <= $offset_limit}] "offset $name" \
        [format "%+.1f ps, limit %.0f" $offset $offset_limit]
}

close $clocks_report
finish
