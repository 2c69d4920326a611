# Detailed routing

source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] corners.tcl]
read_db $results/global_route.odb
set ::clock_tree_built 1
source [file join [file dirname [info script]] timing.tcl]
source [file join [file dirname [info script]] corner_wires.tcl]
set_propagated_clock [all_clocks]

# Route on the signal layers and cure antennas
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -output_drc $results/detail_route_drc.rpt -verbose 1

# Report antennas and timing on the routes
check_antennas
estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3

write_db $results/detail_route.odb
write_def $results/detail_route.def
