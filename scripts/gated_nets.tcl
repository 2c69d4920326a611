# Small gated clock nets

set gate_cell sg13g2_slgcp_1
set gate_output GCLK
set small_limit 10
set report_file $::env(GATED_NETS_REPORT)
file delete $report_file

proc fail {reason} {
    puts "gated nets: FAIL, $reason"
    exit 1
}

# Check the database and the extraction before the session reads them
set corner $::env(VIEW_CORNER)
set database $::env(RESULTS_DIR)/$::env(VIEW_LAYOUT).odb
set extraction $::env(RESULTS_DIR)/extraction_$::env(VIEW_LAYOUT)/parasitics/$corner.spef
if {[info exists ::env(VIEW_SPEF)] && $::env(VIEW_SPEF) ne ""} {
    set extraction $::env(VIEW_SPEF)
}
if {![file isfile $database]} {
    fail "no database $database"
}
if {![file isfile $extraction] || [file size $extraction] == 0} {
    fail "no extraction $extraction for corner $corner"
}
puts "gated nets: $database at $corner with $extraction"

source [file join [file dirname [info script]] corner_session.tcl]

# Collect the gates
set gates [get_cells -quiet -hierarchical -filter "ref_name == $gate_cell"]
if {[llength $gates] == 0} {
    fail "no $gate_cell in the design"
}
puts "gated nets: [llength $gates] gates of $gate_cell"

# Trace a clock net down through buffers and inverters
# The result is a dict of flop clock pins, buffer count and macro clock pins.
# A load that is neither stops the report, since the net's count would be wrong.
proc trace {gate pin found} {
    # Note that an unconnected pin can return a net handle with no name.
    set net [get_nets -quiet -of_objects $pin]
    if {[llength $net] == 0 || [catch {get_full_name $net} net_name]} {
        fail "[get_full_name $gate]: [get_full_name $pin] drives no net"
    }
    if {[llength [get_ports -quiet -of_objects $net]] > 0} {
        fail "[get_full_name $gate]: net $net_name reaches a port"
    }
    set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
    if {[llength $loads] == 0} {
        fail "[get_full_name $gate]: net $net_name has no load"
    }
    foreach load $loads {
        set inst [get_property $load instance]
        if {[get_property $inst is_buffer] || [get_property $inst is_inverter]} {
            dict incr found buffers
            set output [get_pins -of_objects $inst -filter "direction == output"]
            if {[llength $output] != 1} {
                fail "[get_full_name $gate]: buffer [get_full_name $inst] has [llength $output] outputs"
            }
            set found [trace $gate $output $found]
        } elseif {[get_property $load is_register_clock] && [get_property $inst is_macro]} {
            dict lappend found macros $load
        } elseif {[get_property $load is_register_clock] && ![get_property $inst is_clock_gate]} {
            dict lappend found flops $load
        } else {
            fail "[get_full_name $gate]: cannot trace through [get_full_name $load] ([get_property $inst ref_name])"
        }
    }
    return $found
}

proc mean {values} {
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Return the arrival of the rising clock at a pin, midway between early and late
# Every register of the design is clocked on the rising edge at its pin.
proc arrival {pin} {
    return [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}]
}

# Return the count, mean, earliest and latest arrival at a list of clock pins
proc spread {pins} {
    set middles [lmap pin $pins {arrival $pin}]
    set earliest [tcl::mathfunc::min {*}[lmap pin $pins {get_property $pin arrival_min_rise}]]
    set latest [tcl::mathfunc::max {*}[lmap pin $pins {get_property $pin arrival_max_rise}]]
    return [list [llength $pins] [mean $middles] $earliest $latest]
}

# Collect the register clock pins of each clock, the SRAMs left out
set clock_pins {}
foreach clock [all_clocks] {
    set name [get_name $clock]
    if {[llength [all_registers -fall_clock $name -clock_pins]] > 0} {
        fail "registers on the falling edge of $name, which this report does not time"
    }
    set pins {}
    foreach pin [all_registers -clock $name -clock_pins] {
        if {![get_property [get_property $pin instance] is_macro]} {
            lappend pins $pin
        }
    }
    if {[llength $pins] > 0} {
        dict set clock_pins $name $pins
    }
}

# Trace every gate and keep the small nets
set small {}
set small_flops {}
set large 0
foreach gate $gates {
    set output [get_pins -quiet -of_objects $gate -filter "lib_pin_name == $gate_output"]
    if {[llength $output] != 1} {
        fail "[get_full_name $gate] has no pin $gate_output"
    }
    set found [trace $gate $output {buffers 0 flops {} macros {}}]
    set flops [dict get $found flops]
    if {[llength $flops] == 0} {
        fail "[get_full_name $gate] clocks no flop"
    }
    if {[llength $flops] > $small_limit || [llength [dict get $found macros]] > 0} {
        incr large
        continue
    }
    set clocks {}
    foreach pin $flops {
        lappend clocks {*}[lmap clock [get_property $pin clocks] {get_name $clock}]
        dict set small_flops [get_full_name $pin] 1
    }
    set clocks [lsort -unique $clocks]
    if {[llength $clocks] != 1 || ![dict exists $clock_pins $clocks]} {
        fail "[get_full_name $gate]: its flops are clocked by '$clocks', not by one clock"
    }
    lappend small [list [get_full_name $gate] $clocks [dict get $found buffers] $flops]
}

# Time every clock's registers with and without the flops of the small nets
set clock_spread {}
foreach {name pins} $clock_pins {
    set rest {}
    foreach pin $pins {
        if {![dict exists $small_flops [get_full_name $pin]]} {
            lappend rest $pin
        }
    }
    dict set clock_spread $name [list [spread $pins] [spread $rest]]
}

# Write a line per small net
set lines {}
lappend lines "gated nets: $::env(VIEW_LAYOUT) at $corner, times in ns"
lappend lines "gated nets: rising clock at the flops' pins, earliest early, latest late, mean of the midpoints"
lappend lines [format "%-48s %-10s %5s %7s %7s %8s %8s %8s %8s %8s %8s" \
    gate clock flops buffers "worst" earliest latest mean "to clock" "to clock" "to clock"]
lappend lines [format "%-48s %-10s %5s %7s %7s %8s %8s %8s %8s %8s %8s" \
    "" "" "" "" slew "" "" "" mean earliest latest]
set unbuffered 0
foreach entry $small {
    lassign $entry gate clock buffers flops
    lassign [lindex [dict get $clock_spread $clock] 0] count clock_mean clock_earliest clock_latest
    lassign [spread $flops] count net_mean net_earliest net_latest
    set slew [tcl::mathfunc::max {*}[lmap pin $flops {get_property $pin slew_max}]]
    if {$buffers == 0} {
        incr unbuffered
    }
    lappend lines [format "%-48s %-10s %5d %7d %7.3f %8.3f %8.3f %8.3f %+8.3f %+8.3f %+8.3f" \
        $gate $clock $count $buffers $slew $net_earliest $net_latest $net_mean \
        [expr {$net_mean - $clock_mean}] [expr {$net_mean - $clock_earliest}] [expr {$net_mean - $clock_latest}]]
}

# Write the summary
lappend lines ""
lappend lines "gated nets: [llength $gates] gates, [llength $small] nets of $small_limit flops or fewer\
    ($unbuffered without a buffer), $large larger"
foreach {name spreads} $clock_spread {
    lassign [lindex $spreads 0] count clock_mean clock_earliest clock_latest
    lassign [lindex $spreads 1] rest_count rest_mean rest_earliest rest_latest
    set added [expr {($clock_latest - $clock_earliest) - ($rest_latest - $rest_earliest)}]
    set slew [tcl::mathfunc::max {*}[lmap pin [dict get $clock_pins $name] {get_property $pin slew_max}]]
    lappend lines [format "gated nets: %s %d register clock pins, mean %.3f, earliest %.3f, latest %.3f, range %.3f, worst slew %.3f" \
        $name $count $clock_mean $clock_earliest $clock_latest [expr {$clock_latest - $clock_earliest}] $slew]
    lappend lines [format "gated nets: %s without the small nets' %d flops, range %.3f, so they add %.3f" \
        $name [expr {$count - $rest_count}] [expr {$rest_latest - $rest_earliest}] $added]
}

# Print the report and write it
set handle [open $report_file w]
foreach line $lines {
    puts $line
    puts $handle $line
}
close $handle
