# Fill and final views

source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] corners.tcl]
read_db $results/detail_route.odb

# Fill the rows with plain fill cells
# Decap cells break the Metal1 spacing rule M1.b of the kit, so none are used.
filler_placement $fill_cells
global_connect
check_placement -verbose
check_power_grid -net $power_net
check_power_grid -net $ground_net
report_design_area

# Write the database and DEF before extraction, which drops the router's patches
write_db $results/final.odb
write_def $results/final.def

# Report timing on extracted wires by clock and corner
set ::clock_tree_built 1
source [file join [file dirname [info script]] timing.tcl]
set_propagated_clock [all_clocks]
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $results/final.spef
read_spef $results/final.spef
foreach scene {slow fast} {
    puts "final: $scene corner"
    report_checks -scene $scene -path_delay min_max -group_path_count 1 -format end -digits 3
}
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
