# Timing repair after the clock tree

source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] corners.tcl]
read_db $results/clock_tree.odb

# Read the constraints again against the built tree
# The port budgets count from the registers' mean clock arrival, which needs the wires estimated first.
set ::clock_tree_built 1
source [file join [file dirname [info script]] timing.tcl]
source [file join [file dirname [info script]] corner_wires.tcl]
set_propagated_clock [all_clocks]
estimate_parasitics -placement
source [file join [file dirname [info script]] timing.tcl]
source [file join [file dirname [info script]] corner_wires.tcl]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Return whether a point in database units lies on a row
proc on_row {x y} {
    foreach row [[ord::get_db_block] getRows] {
        set box [$row getBBox]
        if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
            return 1
        }
    }
    return 0
}

# Return the nearest point on a row along the same line, east or west, so that a tie in a channel without
# rows lands at its mouth and not behind an SRAM
proc row_along {x y} {
    set step [expr {5 * [[ord::get_db_block] getDbUnitsPerMicron]}]
    set die [[ord::get_db_block] getDieArea]
    for {set offset 0} {$offset < [$die xMax]} {incr offset $step} {
        foreach point [list [expr {$x + $offset}] [expr {$x - $offset}]] {
            if {[on_row $point $y]} {
                return [list $point $y]
            }
        }
    }
    return [list $x $y]
}

# Connect loads, each {pin x y}, to new ties of a master in groups of neighbours, and return the count of ties
# The dont_touch of a load is lifted only while its pin moves to the new tie.
proc tie_groups {loads master pin_name prefix} {
    global tie_fanout
    set block [ord::get_db_block]
    set loads [lsort -integer -index 1 [lsort -integer -index 2 $loads]]
    set count 0
    for {set first 0} {$first < [llength $loads]} {incr first $tie_fanout} {
        set group [lrange $loads $first [expr {$first + $tie_fanout - 1}]]
        set tie [odb::dbInst_create $block [[ord::get_db] findMaster $master] ${prefix}_$count]
        $tie setLocation {*}[row_along [lindex $group 0 1] [lindex $group 0 2]]
        $tie setPlacementStatus PLACED
        set tie_net [odb::dbNet_create $block ${prefix}_${count}_output]
        [$tie findITerm $pin_name] connect $tie_net
        foreach load $group {
            set pin [lindex $load 0]
            set kept [[$pin getInst] isDoNotTouch]
            [$pin getInst] setDoNotTouch 0
            $pin disconnect
            $pin connect $tie_net
            [$pin getInst] setDoNotTouch $kept
        }
        incr count
    }
    return $count
}

# Return the driving pin of a net, or NULL
proc driver {net} {
    foreach pin [$net getITerms] {
        if {[$pin isOutputSignal]} {
            return $pin
        }
    }
    return NULL
}

# Remove the cells that drive a net without loads, back through their inputs
proc remove_unloaded {net} {
    foreach pin [$net getITerms] {
        if {[$pin isInputSignal]} {
            return
        }
    }
    if {[llength [$net getBTerms]] > 0} {
        return
    }
    set inputs {}
    set pin [driver $net]
    if {$pin ne "NULL"} {
        set inst [$pin getInst]
        foreach input [$inst getITerms] {
            if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                lappend inputs [$input getNet]
            }
        }
        odb::dbInst_destroy $inst
    }
    odb::dbNet_destroy $net
    foreach input $inputs {
        remove_unloaded $input
    }
}

# Return 0 or 1 for a net that a tie drives through buffers and inverters, or an empty string
proc tied_value {net} {
    global tie_high tie_low
    set inverted 0
    while {[set pin [driver $net]] ne "NULL"} {
        set master [[[$pin getInst] getMaster] getName]
        if {$master eq [lindex $tie_high 0]} {
            return [expr {!$inverted}]
        }
        if {$master eq [lindex $tie_low 0]} {
            return $inverted
        }
        set cell [lindex [get_lib_cells */$master] 0]
        if {[get_property $cell is_inverter]} {
            set inverted [expr {!$inverted}]
        } elseif {![get_property $cell is_buffer]} {
            return ""
        }
        set net [[lindex [lmap input [[$pin getInst] getITerms] {expr {[$input isInputSignal] ? $input : [continue]}}] 0] getNet]
        if {$net eq "NULL"} {
            return ""
        }
    }
    return ""
}

# Give every tied input a tie of its own among its neighbours, and remove the old ties and their buffer trees
# Repair has built buffer trees on the tied nets, which the timer takes for constants and never sizes, so they
# break the slew limit as wired. The register file's tie spans the whole slice column, and one tied net runs
# the length of each SRAM channel.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set values {}
set groups {}
foreach inst [$block getInsts] {
    set cell [lindex [get_lib_cells -quiet */[[$inst getMaster] getName]] 0]
    set repeater [expr {$cell ne "" && ([get_property $cell is_buffer] || [get_property $cell is_inverter])}]
    foreach pin [$inst getITerms] {
        if {![$pin isInputSignal] || [$pin getNet] eq "NULL"} {
            continue
        }
        set name [[$pin getNet] getName]
        if {![dict exists $values $name]} {
            dict set values $name [tied_value [$pin getNet]]
        }
        set value [dict get $values $name]
        if {$value eq "" || $repeater} {
            continue
        }
        # Leave the designed-in spare cells of release 1.4 on the ties of their group
        if {[info exists ::env(DESIGNED_SPARES)] && [string match spare_* [$inst getName]]} {
            continue
        }
        lassign [$pin getAvgXY] found x y
        set tile [list $value [expr {int($x / ($tie_reach * $dbu))}] [expr {int($y / ($tie_reach * $dbu))}]]
        dict lappend groups $tile [list $pin $x $y]
    }
}
set ties 0
set loads 0
dict for {tile members} $groups {
    lassign [expr {[lindex $tile 0] ? $tie_high : $tie_low}] master pin_name
    incr ties [tie_groups $members $master $pin_name tie_[lindex $tile 0]_[lindex $tile 1]_[lindex $tile 2]]
    incr loads [llength $members]
}
dict for {name value} $values {
    if {$value ne "" && [set net [$block findNet $name]] ne "NULL"} {
        remove_unloaded $net
    }
}
puts "post tree: $loads tied inputs on $ties ties"
global_connect
detailed_placement

# Report slack before repair
foreach scene {slow fast} {
    report_checks -scene $scene -path_delay min_max -group_path_count 1 -format end -digits 3
}

# Buffer the ports and mend slew, capacitance and fanout with the test mode free
# The test mode holds the SRAM test inputs and the reset bypass constant in the functional constraints, and
# repair leaves constant nets unbuffered, while these switch in the shift mode.
unset_case_analysis [get_ports $test_mode_port]
buffer_ports -inputs -outputs -buffer_cell $port_buffer
repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
set_case_analysis 0 [get_ports $test_mode_port]

# Repair setup, then hold at both corners, and legalize
repair_timing -setup -setup_margin $post_tree_setup_margin
repair_timing -hold -hold_margin $post_tree_hold_margin
detailed_placement
check_placement -verbose

# Report slack by clock and corner, and area
estimate_parasitics -placement
foreach scene {slow fast} {
    puts "post tree: $scene corner"
    report_checks -scene $scene -path_delay min_max -group_path_count 1 -format end -digits 3
}
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area

write_db $results/post_tree.odb
write_def $results/post_tree.def
