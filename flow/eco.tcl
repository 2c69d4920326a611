# Timing and slew ECO on the routed database

source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] corners.tcl]

# Take the routed layout, or the first round's result in the second round
if {![info exists eco_from]} {
    set eco_from final
    set eco_to eco
}
read_db $results/$eco_from.odb
set ::clock_tree_built 1
source [file join [file dirname [info script]] timing.tcl]
source [file join [file dirname [info script]] corner_wires.tcl]
set_propagated_clock [all_clocks]

# Time the routed wires as the sign-off extraction sees them
# The flow's own estimates read up to 0.4 ns kinder than sign-off on long nets
# into the SRAM pins, so the last misses are repaired on sign-off's parasitics.
set spef_dir $results/extraction_$eco_from/parasitics
read_spef -corner slow $spef_dir/slow_1p08V_125C.spef
read_spef -corner fast $spef_dir/fast_1p32V_m40C.spef
foreach scene {slow fast} {
    puts "eco: $eco_from, $scene corner"
    report_checks -scene $scene -path_delay min_max -group_path_count 1 -format end -digits 3
}
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_check_types -max_slew -max_capacitance -violators

# Take the fill out and open the routes for incremental changes
remove_fillers
global_route -start_incremental

# Note every cell's master and place, and every net's pins
set block [ord::get_db_block]
set cells_before [dict create]
foreach inst [$block getInsts] {
    dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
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

# Mend slew and capacitance, then setup and hold, with the test mode free
unset_case_analysis [get_ports $test_mode_port]
repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin
set_case_analysis 0 [get_ports $test_mode_port]
repair_timing -setup -setup_margin $eco_setup_margin
repair_timing -hold -hold_margin $eco_hold_margin

# Legalize only the new and resized cells
# Cells that kept their master are locked, so their routes stay valid.
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $cells_before $name] && [lindex [dict get $cells_before $name] 0] eq [[$inst getMaster] getName]
        && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# Take the wires off every net whose pins changed, moved or belong to a resized cell
set rewired 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} {
        continue
    }
    set name [$net getName]
    set changed [expr {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]}]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![dict exists $cells_before [$inst getName]]} {
            set changed 1
            continue
        }
        lassign [dict get $cells_before [$inst getName]] master location
        if {$master ne [[$inst getMaster] getName] || $location ne [$inst getLocation]} {
            set changed 1
        }
    }
    if {$changed} {
        odb::dbWire_destroy [$net getWire]
        incr rewired
    }
}
puts "eco: [llength $locked] cells kept in place, wires taken off $rewired nets"

# Route the nets that changed
global_route -end_incremental -congestion_report_file $results/${eco_to}_congestion.rpt
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -output_drc $results/${eco_to}_drc.rpt -verbose 1
check_antennas

# Fill again and write the views
filler_placement $fill_cells
global_connect
check_placement -verbose
check_power_grid -net $power_net
check_power_grid -net $ground_net
report_design_area
write_db $results/$eco_to.odb
write_def $results/$eco_to.def

# Report the estimate on the new routes
estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
