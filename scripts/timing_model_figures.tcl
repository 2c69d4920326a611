# Flat figures of the timing model's arcs

source [file join [file dirname [info script]] corner_session.tcl]

source [file join [file dirname [info script]] port_groups.tcl]

# Return {clock {early late}} of each rising clock edge at a pin, for a rising or falling pin
proc arrivals {pin {transition r}} {
    with_output_to_variable text {report_arrival -digits 6 $pin}
    set found {}
    foreach {-> clock rise_early rise_late fall_early fall_late} \
        [regexp -all -inline {\((\S+) \^\) r (\S+):(\S+) f (\S+):(\S+)} $text] {
        set times [expr {$transition eq "r" ? [list $rise_early $rise_late] : [list $fall_early $fall_late]}]
        if {"---" ni $times} {
            dict set found $clock $times
        }
    }
    return $found
}

# The SRAMs are blocks in the database, whatever their Liberty says
proc is_macro_pin {pin} {
    set name [get_full_name [get_property $pin instance]]
    return [[[[ord::get_db_block] findInst $name] getMaster] isBlock]
}

set table [open $::env(FIGURE_TABLE) w]
puts $table "# corner $corner sdc $::env(VIEW_SDC)"
proc record {args} {
    puts $::table [join $args \t]
    puts "model figures: $::corner [join $args { }]"
}

# Setup and hold of each input group and capture clock, as the model counts them
# Ends of a set_max_delay bound where no check is made have no Liberty form: they are listed.
# A figure is the data delay from the port pin to the check, less the capture clock's
# latency, plus the check's own margin (the other way round for hold). Each endpoint's
# worst path is taken, since clock pessimism removal against the reference pin reorders
# slack but not these figures.
foreach {group side nominal_clock patterns} $port_groups {
    if {$side ne "from"} {
        continue
    }
    foreach {check delay} {setup max hold min} {
        set worst {}
        set sram_ends 0
        set bound_ends {}
        foreach port [get_ports $patterns] {
            foreach path [find_timing_paths -from $port -path_delay $delay -group_path_count 100000 -endpoint_path_count 1] {
                set endpoint [get_property $path endpoint]
                set sram_ends [expr {$sram_ends + [is_macro_pin $endpoint]}]
                set clock_pin [get_property $path endpoint_clock_pin]
                if {$clock_pin eq "" && [$path is_path_delay]} {
                    lappend bound_ends [get_full_name $endpoint]
                    continue
                } elseif {$clock_pin eq ""} {
                    error "model figures: $group reaches [get_full_name $endpoint], which no clock captures"
                }
                set clock [get_name [get_property $path endpoint_clock]]
                set points [get_property $path points]
                set data [expr {[get_property [lindex $points end] arrival] - [get_property [lindex $points 0] arrival]}]
                lassign [dict get [arrivals $clock_pin] $clock] early late
                set margin [expr {[$path margin] * 1e9}]
                if {$check eq "setup"} {
                    set figure [expr {$data - $early + $margin}]
                } else {
                    set figure [expr {$late - $data + $margin}]
                }
                if {![dict exists $worst $clock] || $figure > [lindex [dict get $worst $clock] 0]} {
                    dict set worst $clock [list $figure [get_full_name $port] [get_full_name $endpoint] [is_macro_pin $endpoint]]
                }
            }
        }
        if {![dict size $worst]} {
            record $check $group $nominal_clock none - - 0 0 $patterns
        }
        if {[llength $bound_ends]} {
            record bound_$check $group - none - [lindex $bound_ends 0] 0 [llength $bound_ends] $patterns
        }
        dict for {clock found} $worst {
            lassign $found figure port endpoint sram
            record $check $group $clock [format %.6f $figure] $port $endpoint $sram $sram_ends $patterns
        }
    }
}

# Time the delay arcs without derates
# The model's clock-to-output and clock tree arcs carry no derate, so that the top applies
# its own to them as cell delays. Its setup and hold margins include the derates.
set_timing_derate -early 1.0
set_timing_derate -late 1.0

# Clock to output of each output group and launch clock, latest and earliest
foreach {group side nominal_clock patterns} $port_groups {
    if {$side ne "to"} {
        continue
    }
    set latest {}
    set earliest {}
    foreach port [get_ports $patterns] {
        foreach transition {r f} {
            dict for {clock times} [arrivals $port $transition] {
                lassign $times early late
                if {![dict exists $latest $clock] || $late > [lindex [dict get $latest $clock] 0]} {
                    dict set latest $clock [list $late [get_full_name $port]]
                }
                if {![dict exists $earliest $clock] || $early < [lindex [dict get $earliest $clock] 0]} {
                    dict set earliest $clock [list $early [get_full_name $port]]
                }
            }
        }
    }
    set sram_starts 0
    foreach pin [get_fanin -to [get_ports $patterns] -startpoints_only -flat] {
        set sram_starts [expr {$sram_starts + [is_macro_pin $pin]}]
    }
    if {![dict size $latest]} {
        record clock_to_output_max $group $nominal_clock none - - 0 0 $patterns
        record clock_to_output_min $group $nominal_clock none - - 0 0 $patterns
    }
    foreach {kind times delay} [list clock_to_output_max $latest max clock_to_output_min $earliest min] {
        dict for {clock worst} $times {
            lassign $worst figure port
            set path [lindex [find_timing_paths -to [get_ports $port] -path_delay $delay -group_path_count 1] 0]
            set startpoint [get_property $path startpoint]
            record $kind $group $clock [format %.6f $figure] $port [get_full_name $startpoint] \
                [is_macro_pin $startpoint] $sram_starts $patterns
        }
    }
}

# Insertion delay of each clock, at its latest and earliest sink
set latest {}
set earliest {}
foreach pin [all_registers -clock_pins] {
    dict for {clock times} [arrivals $pin] {
        lassign $times early late
        if {![dict exists $latest $clock] || $late > [lindex [dict get $latest $clock] 0]} {
            dict set latest $clock [list $late $pin]
        }
        if {![dict exists $earliest $clock] || $early < [lindex [dict get $earliest $clock] 0]} {
            dict set earliest $clock [list $early $pin]
        }
    }
}
foreach {kind times} [list insertion_max $latest insertion_min $earliest] {
    dict for {clock worst} $times {
        lassign $worst figure pin
        record $kind $clock $clock [format %.6f $figure] $clock [get_full_name $pin] [is_macro_pin $pin] 0 $clock
    }
}
close $table
