# Clock arrival report

source [file join [file dirname [info script]] .. flow load.tcl]
source [file join [file dirname [info script]] .. flow corners.tcl]
read_db $::env(CHECKED_DB)
set ::clock_tree_built 1
source [file join [file dirname [info script]] .. flow timing.tcl]
source [file join [file dirname [info script]] .. flow corner_wires.tcl]
set_propagated_clock [all_clocks]

# Time the routed wires, or the placement where there are none
if {[catch {extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules}]} {
    puts "clock report: no routes, wires estimated from the placement"
    estimate_parasitics -placement
} else {
    close [file tempfile spef .spef]
    write_spef $spef
    read_spef $spef
    file delete $spef
    puts "clock report: wires extracted from the routes"
}
set scenes {slow fast}

# Return the clock and its arrival at a clock pin, midway between early and late
proc arrival {pin scene} {
    with_output_to_variable text {report_arrival -scene $scene -digits 6 $pin}
    if {![regexp {\((\S+) \^\) r (\S+):(\S+)} $text -> clock early late]} {
        return {}
    }
    return [list $clock [expr {($early + $late) / 2.0}]]
}

# Return the clock pins of the registers among timing pins
proc register_clocks {pins} {
    set clocks {}
    foreach pin $pins {
        set inst [get_property $pin instance]
        if {[get_property $inst is_macro]} {
            continue
        }
        foreach clock_pin [get_pins -quiet -of_objects $inst -filter "is_register_clock == 1"] {
            lappend clocks [get_full_name $clock_pin]
        }
    }
    return [lsort -unique $clocks]
}

proc mean {values} {
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Find the registers on port paths
# The test controls are constants in the functional mode and have no port path.
puts "clock report: tracing port paths"
set skipped [list $scan_enable_port test_mode]
foreach clock [all_clocks] {
    lappend skipped {*}[lmap source [get_property $clock sources] {get_full_name $source}]
}
set port_registers {}
foreach port [all_inputs] {
    if {[get_full_name $port] in $skipped} {
        continue
    }
    lappend port_registers {*}[register_clocks [get_fanout -from $port -endpoints_only -flat]]
}
foreach port [all_outputs] {
    lappend port_registers {*}[register_clocks [get_fanin -to $port -startpoints_only -flat]]
}
set port_registers [lsort -unique $port_registers]
puts "clock report: [llength $port_registers] registers on port paths"

# Report the insertion delay and the spread about the mean at the port registers
puts ""
puts [format "%-6s %-11s %9s %9s %9s %9s %11s" corner clock registers mean earliest latest "off mean"]
foreach scene $scenes {
    set by_clock {}
    foreach pin $port_registers {
        set found [arrival $pin $scene]
        if {[llength $found] == 2} {
            dict lappend by_clock {*}$found
        }
    }
    dict for {clock times} $by_clock {
        set all_mean [mean_clock_arrival $clock $scene]
        set off [tcl::mathfunc::max [expr {abs([tcl::mathfunc::min {*}$times] - $all_mean)}] \
                                    [expr {abs([tcl::mathfunc::max {*}$times] - $all_mean)}]]
        puts [format "%-6s %-11s %9d %9.3f %9.3f %9.3f %11.3f" $scene $clock [llength $times] $all_mean \
            [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] $off]
    }
}

# Report each SRAM's clock against the flops that launch into it and capture from it
puts ""
puts "clock report: tracing SRAM paths"
set block [ord::get_db_block]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set name [$inst getName]
        set inputs [get_pins -of_objects [get_cells $name] -filter "direction == input"]
        set outputs [get_pins -of_objects [get_cells $name] -filter "direction == output"]
        dict set macros $name [list \
            [register_clocks [get_fanin -to $inputs -startpoints_only -flat]] \
            [register_clocks [get_fanout -from $outputs -endpoints_only -flat]]]
    }
}
puts [format "%-6s %-38s %7s %7s %7s %9s %9s" corner SRAM clock launch capture "ahead of" "ahead of"]
puts [format "%-6s %-38s %7s %7s %7s %9s %9s" "" "" "" mean mean launch capture]
foreach scene $scenes {
    dict for {name flops} $macros {
        lassign $flops launch capture
        set macro_time [lindex [arrival $name/$macro_clock_pin $scene] 1]
        set launch_times [lmap pin $launch {lindex [arrival $pin $scene] 1}]
        set capture_times [lmap pin $capture {lindex [arrival $pin $scene] 1}]
        set launch_mean [mean $launch_times]
        set capture_mean [mean $capture_times]
        puts [format "%-6s %-38s %7.3f %7.3f %7.3f %9.3f %9.3f" $scene $name $macro_time $launch_mean $capture_mean \
            [expr {$launch_mean - $macro_time}] [expr {$capture_mean - $macro_time}]]
    }
}
