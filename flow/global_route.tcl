# Global routing and antenna repair

source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] corners.tcl]
read_db $results/post_tree.odb
set ::clock_tree_built 1
source [file join [file dirname [info script]] timing.tcl]
source [file join [file dirname [info script]] corner_wires.tcl]
set_propagated_clock [all_clocks]

# Route globally with room kept on the crowded lower layers
foreach {layers adjustment} $global_route_adjustments {
    set_global_routing_layer_adjustment $layers $adjustment
}
global_route -congestion_iterations $global_route_iterations \
    -congestion_report_file $results/global_route_congestion.rpt -verbose

# Repair what the routed wires broke, then legalize and route the changes
estimate_parasitics -global_routing
foreach scene {slow fast} {
    report_checks -scene $scene -path_delay min_max -group_path_count 1 -format end -digits 3
}
global_route -start_incremental
unset_case_analysis [get_ports $test_mode_port]
repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
set_case_analysis 0 [get_ports $test_mode_port]
repair_timing -setup -setup_margin $global_route_setup_margin
repair_timing -hold -hold_margin $global_route_hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $results/global_route_congestion.rpt

# Repair setup again where the routes of the first repair's changes undid it
# The first repair judges its new buffers by estimate, and the incremental routes can take them round congestion.
estimate_parasitics -global_routing
with_output_to_variable text {report_worst_slack -max -digits 3}
regexp {worst slack max (\S+)} $text -> first_slack
puts "global route: worst setup slack $first_slack ns after the first repair"
if {$first_slack < 0} {
    global_route -start_incremental
    repair_timing -setup -setup_margin $global_route_setup_margin
    detailed_placement
    global_route -end_incremental -congestion_report_file $results/global_route_congestion.rpt
}

# Repair antennas on the global routes
repair_antennas $antenna_diode -ratio_margin $antenna_margin
check_antennas
check_placement -verbose

# Report slack by clock and corner, and area
estimate_parasitics -global_routing
foreach scene {slow fast} {
    puts "global route: $scene corner"
    report_checks -scene $scene -path_delay min_max -group_path_count 1 -format end -digits 3
}
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area

# Stop before detailed routing while timing is far from met
with_output_to_variable text {report_worst_slack -max -digits 3}
regexp {worst slack max (\S+)} $text -> setup_slack
if {$setup_slack < -$detail_route_setup_reach} {
    error "global route: worst setup slack $setup_slack ns, too far from met for detailed routing"
}

write_db $results/global_route.odb
write_def $results/global_route.def
write_guides $results/global_route.guide
