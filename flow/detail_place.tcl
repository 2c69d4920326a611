# Timing repair and detailed placement

source [file join [file dirname [info script]] load.tcl]
read_db $results/global_place.odb
source [file join [file dirname [info script]] timing.tcl]

# Repair setup at the slow corner and legalize
estimate_parasitics -placement
repair_timing -setup
detailed_placement
check_placement -verbose
check_power_grid -net $power_net
check_power_grid -net $ground_net

# Report timing, area and the scan enable tree
estimate_parasitics -placement
report_worst_slack -max -digits 3
report_tns -digits 3
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -fields {slew cap fanout} -digits 3
report_design_area
report_net -connections [get_nets -of_objects [get_ports $scan_enable_port]]

write_db $results/detail_place.odb
write_def $results/detail_place.def

# Estimate routing congestion from a global route, which is not kept
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15
global_route -allow_congestion -congestion_report_file $results/congestion.rpt
