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

# Mend slew and capacitance, then setup and hold, with the test mode free
unset_case_analysis [get_ports $test_mode_port]
repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin
set_case_analysis 0 [get_ports $test_mode_port]
repair_timing -setup -setup_margin $eco_setup_margin
repair_timing -hold -hold_margin $eco_hold_margin

# Legalize the new and resized cells and route the nets they touch
detailed_placement
check_placement -verbose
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
