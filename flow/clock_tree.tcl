# Clock tree

source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] corners.tcl]
read_db $results/detail_place.odb
source [file join [file dirname [info script]] timing.tcl]
set ::platform_wire_values 1
source [file join [file dirname [info script]] corner_wires.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Take the SRAM clock pins off the core clock
# The tree builder would balance the SRAMs with the registers, and they are to be clocked early.
set macro_pins {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set pin [$inst findITerm $macro_clock_pin]
        set port_net [$pin getNet]
        $pin disconnect
        lappend macro_pins $pin
    }
}
puts "clock tree: [llength $macro_pins] SRAM clock pins taken off [$port_net getName]"

# Build one tree for each clock from its port
if {$power_release} {
    set_max_transition -clock_path $power_clock_slew [all_clocks]
    clock_tree_synthesis -sink_clustering_size $clock_cluster_size -buf_list $power_clock_buffers \
        -root_buf $power_clock_root
} else {
    clock_tree_synthesis -sink_clustering_size $clock_cluster_size
}

# Return the centre of a box in microns
proc centre {box} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# Place a cell with one input and one output beside a point and return its output net
# The net takes a name of its own, since SPEF readers take a node of a net named like an instance for a pin.
proc add_cell {name master input x y} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $input
    set output [odb::dbNet_create $block ${name}_output]
    [$inst findITerm X] connect $output
    lappend ::branch_cells $inst
    return $output
}

# Group the SRAM clock pins by stack, the two banks of a stack facing each other across their channel
set stacks {}
foreach pin $macro_pins {
    lassign [centre [$pin getBBox]] x y
    set joined 0
    dict for {stack members} $stacks {
        lassign [centre [[lindex $members 0] getBBox]] other_x other_y
        if {abs($x - $other_x) + abs($y - $other_y) <= $macro_stack_reach} {
            dict lappend stacks $stack $pin
            set joined 1
            break
        }
    }
    if {!$joined} {
        dict set stacks [dict size $stacks] [list $pin]
    }
}

# Start the SRAM branch beside the root of the core clock tree
foreach pin [$port_net getITerms] {
    if {[$pin isInputSignal]} {
        set tree_root [$pin getInst]
    }
}
lassign [centre [$tree_root getBBox]] root_x root_y
puts [format "clock tree: SRAM branches from %s at (%.0f %.0f)" [$port_net getName] $root_x $root_y]

# Mark the SRAMs and their halos on a grid for the paths of the branch
set die [$block getDieArea]
set columns [expr {int(ceil([$die xMax] / double($dbu) / $macro_clock_grid))}]
set lines [expr {int(ceil([$die yMax] / double($dbu) / $macro_clock_grid))}]
set blocked {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        set first_column [expr {max(0, int(([$box xMin] / double($dbu) - $macro_halo) / $macro_clock_grid))}]
        set last_column [expr {min($columns - 1, int(([$box xMax] / double($dbu) + $macro_halo) / $macro_clock_grid))}]
        set first_line [expr {max(0, int(([$box yMin] / double($dbu) - $macro_halo) / $macro_clock_grid))}]
        set last_line [expr {min($lines - 1, int(([$box yMax] / double($dbu) + $macro_halo) / $macro_clock_grid))}]
        for {set column $first_column} {$column <= $last_column} {incr column} {
            for {set line $first_line} {$line <= $last_line} {incr line} {
                dict set blocked $column,$line 1
            }
        }
    }
}

# Return the grid points of a shortest path between two points around the SRAMs
# The end point lies in a channel, so it is free to enter even where the grid marks it blocked.
proc macro_path {from to} {
    global macro_clock_grid columns lines blocked
    set start [lmap value $from {expr {int($value / $macro_clock_grid)}}]
    set goal [lmap value $to {expr {int($value / $macro_clock_grid)}}]
    set goal_key [join $goal ,]
    set previous [dict create [join $start ,] ""]
    set front [list $start]
    while {[llength $front] > 0 && ![dict exists $previous $goal_key]} {
        set next_front {}
        foreach point $front {
            lassign $point column line
            foreach {step_x step_y} {1 0 -1 0 0 1 0 -1} {
                set x [expr {$column + $step_x}]
                set y [expr {$line + $step_y}]
                set key $x,$y
                if {$x < 0 || $y < 0 || $x >= $columns || $y >= $lines || [dict exists $previous $key]
                    || ([dict exists $blocked $key] && $key ne $goal_key
                        && abs($y - [lindex $goal 1]) > 0)} {
                    continue
                }
                dict set previous $key $column,$line
                lappend next_front [list $x $y]
            }
        }
        set front $next_front
    }
    if {![dict exists $previous $goal_key]} {
        error "clock tree: no path from $from to $to"
    }
    set path {}
    for {set key $goal_key} {$key ne ""} {set key [dict get $previous $key]} {
        lassign [split $key ,] column line
        set path [linsert $path 0 [list [expr {($column + 0.5) * $macro_clock_grid}] [expr {($line + 0.5) * $macro_clock_grid}]]]
    }
    return $path
}

# Return whether a point in microns lies on a row
proc on_row {x y} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {$x * $dbu >= [$box xMin] && $x * $dbu <= [$box xMax] && $y * $dbu >= [$box yMin] && $y * $dbu <= [$box yMax]} {
            return 1
        }
    }
    return 0
}

# Drive each stack from a buffer at the root, through repeaters along its path, the last one as near its clock
# pins as rows allow
set stack_buffers {}
dict for {stack members} $stacks {
    set xs {}
    set ys {}
    foreach pin $members {
        lassign [centre [$pin getBBox]] x y
        lappend xs $x
        lappend ys $y
    }
    set target [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
    set path [macro_path [list $root_x $root_y] $target]
    set last [llength $path]
    while {![on_row {*}[lindex $path [incr last -1]]]} {}
    set net [add_cell macro_clock_stack_${stack}_root $macro_clock_buffer $port_net $root_x $root_y]
    set repeaters 0
    set length 0.0
    for {set index 1} {$index < $last} {incr index} {
        set length [expr {$length + $macro_clock_grid}]
        if {$length >= $macro_clock_spacing && [on_row {*}[lindex $path $index]]} {
            set net [add_cell macro_clock_stack_${stack}_repeater_$repeaters $macro_clock_buffer $net {*}[lindex $path $index]]
            incr repeaters
            set length 0.0
        }
    }
    set stack_net [add_cell macro_clock_stack_$stack $macro_clock_buffer $net {*}[lindex $path $last]]
    foreach pin $members {
        $pin connect $stack_net
    }
    dict set stack_buffers $stack [$block findInst macro_clock_stack_$stack]
    puts [format "clock tree: stack %d, %s, path %.0f um, %d repeaters, last buffer at (%.0f %.0f)" $stack \
        [join [lmap pin $members {[$pin getInst] getName}] ", "] [expr {[llength $path] * $macro_clock_grid}] \
        $repeaters {*}[lindex $path $last]]
}
detailed_placement
global_connect

# Return the clock arrival at a pin, midway between early and late
proc clock_arrival {pin scene} {
    global clock_name
    with_output_to_variable text {report_arrival -scene $scene -digits 6 $pin}
    if {![regexp "\\($clock_name \\^\\) r (\\S+):(\\S+)" $text -> early late]} {
        error "clock tree: no arrival of $clock_name at $pin"
    }
    return [expr {($early + $late) / 2.0}]
}

# Find the flops that launch into each stack's SRAMs
set stack_flops {}
dict for {stack members} $stacks {
    set inputs {}
    foreach pin $members {
        foreach input [get_pins -of_objects [get_cells [[$pin getInst] getName]] -filter "direction == input"] {
            if {[get_property $input is_clock] == 0} {
                lappend inputs $input
            }
        }
    }
    set flops {}
    foreach start [get_fanin -to $inputs -startpoints_only -flat] {
        if {[catch {get_property $start instance} inst] || $inst eq ""} {
            continue
        }
        if {![get_property $inst is_macro]} {
            lappend flops {*}[lmap clock_pin [get_pins -quiet -of_objects $inst -filter "is_register_clock == 1"] {get_full_name $clock_pin}]
        }
    }
    dict set stack_flops $stack [lsort -unique $flops]
}

# Return the advance of each stack on the mean arrival of its launching flops at a scene
proc stack_advances {scene} {
    global stacks stack_flops
    set advances {}
    dict for {stack members} $stacks {
        set flops [dict get $stack_flops $stack]
        set mean [expr {[tcl::mathop::+ {*}[lmap pin $flops {clock_arrival $pin $scene}]] / [llength $flops]}]
        set arrivals [lmap pin $members {clock_arrival [[$pin getInst] getName]/[[$pin getMTerm] getName] $scene}]
        dict set advances $stack [list [expr {$mean - [tcl::mathfunc::max {*}$arrivals]}] \
                                       [expr {$mean - [tcl::mathfunc::min {*}$arrivals]}] $mean]
    }
    return $advances
}

# Bring the stacks into the advance window at the slow corner
# A stack that lags delays the whole register tree by one buffer at its root, and a stack that runs too far
# ahead gets one more buffer in front of its last one, until no stack moves.
# The branch wires are timed on global routes, since placement estimates price these long wires well above
# what extraction finds.
foreach {layers adjustment} $global_route_adjustments {
    set_global_routing_layer_adjustment $layers $adjustment
}
global_route -allow_congestion
set ::clock_tree_built 1
set clock_name [get_name [lindex [get_property [get_ports [$port_net getName]] clocks] 0]]

# Give each stack its advance window, the instruction and data stacks their own where the settings have one
set windows {}
dict for {stack members} $stacks {
    set window $macro_clock_advance
    if {$instruction_clock_advance ne {}
        && [regexp {u_imem_bank[01][./]} [[[lindex $members 0] getInst] getName]]} {
        set window $instruction_clock_advance
    }
    if {$data_clock_advance ne {}
        && [regexp {u_dmem_bank[01][./]} [[[lindex $members 0] getInst] getName]]} {
        set window $data_clock_advance
    }
    dict set windows $stack $window
    puts [format "clock tree: stack %d advance window %.2f to %.2f ns" $stack {*}$window]
}
lassign $macro_clock_advance least_advance most_advance
for {set round 0} {$round < $macro_clock_rounds} {incr round} {
    estimate_parasitics -global_routing
    set advances [stack_advances slow]
    set moved 0
    global_route -start_incremental
    if {[tcl::mathfunc::min {*}[lmap {stack advance} $advances {expr {[lindex $advance 0] - [lindex [dict get $windows $stack] 0]}}]] < 0} {
        # Chain a further delay behind the ones already in front of the root
        lassign [centre [$tree_root getBBox]] x y
        set root_input [[$tree_root findITerm A] getNet]
        [$tree_root findITerm A] disconnect
        [$tree_root findITerm A] connect [add_cell ${clock_name}_tree_delay_$round $macro_clock_delay $root_input $x $y]
        set moved 1
    } else {
        dict for {stack advance} $advances {
            if {[lindex $advance 0] > [lindex [dict get $windows $stack] 1]} {
                set buffer [dict get $stack_buffers $stack]
                set input [[$buffer findITerm A] getNet]
                lassign [centre [$buffer getBBox]] x y
                [$buffer findITerm A] disconnect
                [$buffer findITerm A] connect [add_cell macro_clock_stack_${stack}_delay_$round $macro_clock_delay $input $x $y]
                set moved 1
            }
        }
    }
    if {$moved} {
        detailed_placement
    }
    global_route -end_incremental
    if {!$moved} {
        break
    }
}
global_connect

# Keep the branch and the tree delay as tuned
# Repair would otherwise take the delay buffers out as useless and resize the branch.
foreach inst $branch_cells {
    $inst setDoNotTouch 1
}

# Report the SRAM advance at both corners
estimate_parasitics -global_routing
foreach scene {slow fast} {
    dict for {stack advance} [stack_advances $scene] {
        lassign $advance smallest largest mean
        puts [format "clock tree: %s stack %d, launching flops at %.3f ns, SRAMs %.3f to %.3f ns ahead" \
            $scene $stack $mean $smallest $largest]
    }
}
dict for {stack advance} [stack_advances slow] {
    lassign [dict get $windows $stack] least_advance most_advance
    if {[lindex $advance 0] < $least_advance || [lindex $advance 1] > $most_advance} {
        set message "clock tree: stack $stack is outside the advance of $least_advance to $most_advance ns at the slow corner"
        if {$power_release} {
            error $message
        }
        puts $message
    }
}

# Report the trees
check_placement -verbose
report_clock_skew -digits 3
report_clock_latency -digits 3

write_db $results/clock_tree.odb
write_def $results/clock_tree.def
