# Power grid

source [file join [file dirname [info script]] load.tcl]
read_db $results/pins.odb

# Join the cell and SRAM supply pins to the block's nets
# The SRAM array supply has no pin of its own at the block, so it joins the core supply.
add_global_connection -net $power_net -pin_pattern {^VDD$} -power
add_global_connection -net $power_net -pin_pattern {^VDD!$}
add_global_connection -net $power_net -pin_pattern {^VDDARRAY!$}
add_global_connection -net $ground_net -pin_pattern {^VSS$} -ground
add_global_connection -net $ground_net -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power $power_net -ground $ground_net

# Build the core grid of Metal1 rails and TopMetal1 stripes, which are the block's supply pins
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $top_stripe_width -pitch $top_stripe_pitch \
    -offset $top_stripe_offset -spacing [expr {$top_stripe_pitch / 2 - $top_stripe_width}]
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# Cross every SRAM with Metal5 stripes down to its Metal4 supply pins
define_pdn_grid -name sram -macro -cells $sram_masters -voltage_domains CORE -halo $macro_halo
add_pdn_stripe -grid sram -layer Metal5 -width $macro_stripe_width -pitch $macro_stripe_pitch \
    -offset [expr {$macro_stripe_pitch / 4}] -spacing [expr {$macro_stripe_pitch / 2 - $macro_stripe_width}]
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen
check_power_grid -net $power_net
check_power_grid -net $ground_net

write_db $results/power_grid.odb
write_def $results/power_grid.def
