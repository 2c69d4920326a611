# Scan shift mode, 125 MHz grade (release 1.5): as the 115 MHz file, with the interface bounds at 8.00 ns

# Core clock
create_clock -name core_clk -period 40.0 [get_ports core_clk]
set_clock_uncertainty -setup 0.26 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# Fabric clock
create_clock -name fabric_clk -period 40.0 [get_ports fabric_clk]
set_clock_uncertainty -setup 0.6 [get_clocks fabric_clk]
set_clock_uncertainty -hold 0.05 [get_clocks fabric_clk]

# Test controls
# Scan shift is on, so every scan flop loads from its chain.
set_case_analysis 1 [get_ports scan_en]
# Test mode bypasses the reset synchronizer and opens every clock gate while the chains shift.
set_case_analysis 1 [get_ports test_mode]

source [file join [file dirname [info script]] dsp_core_interface.sdc]

# Scan chains 0 to 6 on the core clock
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_arrival -max 10.0 $core_scan_inputs
set_input_delay {*}$core_arrival -min 0.0 $core_scan_inputs
set_output_delay {*}$core_arrival -max 10.0 $core_scan_outputs
set_output_delay {*}$core_arrival -min 0.0 $core_scan_outputs

# Scan chain 7 on the fabric clock
set_input_delay {*}$fabric_arrival -max 10.0 [get_ports {scan_in[7]}]
set_input_delay {*}$fabric_arrival -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$fabric_arrival -max 10.0 [get_ports {scan_out[7]}]
set_output_delay {*}$fabric_arrival -min 0.0 [get_ports {scan_out[7]}]
