# Timing setup at the slow corner

read_sdc $::env(FLOW_SDC)

# Free the scan enable from its functional case
# Repair leaves a constant net alone, and the enable needs a buffer tree for shift.
unset_case_analysis [get_ports $scan_enable_port]

# Wire values and routing layers
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers

# Keep the sliced flops as the slot table has them
set table [open $results/slices.tsv]
gets $table
while {[gets $table line] >= 0} {
    set_dont_touch [get_cells [lindex [split $line \t] 0]]
}
close $table
