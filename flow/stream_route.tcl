# Stream status ECO: buffer repair and routing of the changed nets

source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] corners.tcl]
set eco_out $::env(ECO_RESULTS)
set eco_from $::env(ECO_FROM)
set eco_to $::env(ECO_TO)
read_db $eco_out/$eco_from.odb
set ::clock_tree_built 1
source [file join [file dirname [info script]] timing.tcl]
source [file join [file dirname [info script]] corner_wires.tcl]
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# Note every cell's master and place, and every net's pins
set cells_before [dict create]
foreach inst [$block getInsts] {
    dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    return [lsort $pins]
}
set pins_before [dict create]
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        dict set pins_before [$net getName] [net_pins $net]
    }
}

# Take the fill out and open the routes for incremental changes
remove_fillers
global_route -start_incremental

# Open the nets that the logic stage changed, so the router takes them up
set changed_nets {}
if {[info exists ::env(ECO_CHANGED_NETS)]} {
    set list [open $::env(ECO_CHANGED_NETS)]
    foreach name [split [string trim [read $list]] \n] {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            error "eco: no net $name"
        }
        lappend changed_nets $net
    }
    close $list
}
foreach net $changed_nets {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    set iterm [lindex [$net getITerms] 0]
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    $iterm disconnect
    [$inst findITerm $pin] connect $net
}
puts "eco: [llength $changed_nets] nets of the logic stage opened"

# Insert buffers only, on sign-off's extraction of the routed change
# Every cell that stands is kept as it is, so repair can neither resize nor remove one.
if {$::env(ECO_REPAIR) eq "1"} {
    set spef_dir $eco_out/extraction_$eco_from/parasitics
    read_spef -corner slow $spef_dir/slow_1p08V_125C.spef
    read_spef -corner fast $spef_dir/fast_1p32V_m40C.spef
    report_worst_slack -max -digits 3
    report_worst_slack -min -digits 3
    report_check_types -max_slew -max_capacitance -max_fanout -violators
    set_dont_touch [get_cells *]
    unset_case_analysis [get_ports $test_mode_port]
    repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin
    set_case_analysis 0 [get_ports $test_mode_port]
    repair_timing -setup -setup_margin $eco_setup_margin -sequence buffer -skip_last_gasp
    repair_timing -hold -hold_margin $eco_hold_margin -skip_last_gasp
    unset_dont_touch [get_cells *]
}

# Legalize only the new cells
set locked {}
foreach inst [$block getInsts] {
    if {[dict exists $cells_before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# Take the wires off every net whose pins changed or whose cells are new
set rewired 0
set added 0
foreach inst [$block getInsts] {
    if {![dict exists $cells_before [$inst getName]]} {
        incr added
    } elseif {[lindex [dict get $cells_before [$inst getName]] 0] ne [[$inst getMaster] getName]} {
        error "eco: [$inst getName] was resized"
    }
}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} {
        continue
    }
    set name [$net getName]
    set changed [expr {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]}]
    if {$changed} {
        odb::dbWire_destroy [$net getWire]
        incr rewired
    }
}
puts "eco: $added cells added, wires taken off $rewired more nets"

# Route the changed nets
global_route -end_incremental -congestion_report_file $eco_out/${eco_to}_congestion.rpt
lassign [split $signal_layers -] bottom_layer top_layer
repair_antennas $antenna_diode -ratio_margin $antenna_margin
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -output_drc $eco_out/${eco_to}_drc.rpt -verbose 1
check_antennas

# Fill again and write the database
filler_placement $fill_cells
global_connect
check_placement -verbose
check_power_grid -net $power_net
check_power_grid -net $ground_net
report_design_area
write_db $eco_out/$eco_to.odb
write_def $eco_out/$eco_to.def

# Count the nets without a route
set unrouted 0
foreach net [$block getNets] {
    if {![$net isSpecial] && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
        incr unrouted
        puts "eco: no route on [$net getName]"
    }
}
puts "eco: $unrouted nets without a route"
