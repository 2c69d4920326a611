# Interface constraints of both modes, 125 MHz grade (release 1.5)
# As the 115 MHz file, with every bound that follows from the core period set to 8.00 ns.

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Port drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.015 [get_ports {mic_ready rcv_valid rcv_data[*] scan_out[*]}]
set_load 0.050 [get_ports {hrdata[*] hreadyout hresp irq}]

# Design rules
set_max_fanout 8 [current_design]
set_max_transition 1.0 [current_design]

# Budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_arrival [at_mean_arrival core_clk]
set fabric_arrival [at_mean_arrival fabric_clk]

# Microphone and receiver streams
set stream_inputs [get_ports {mic_data[*] mic_valid rcv_ready}]
set stream_outputs [get_ports {mic_ready rcv_valid rcv_data[*]}]
set_input_delay {*}$core_arrival -max 3.5 $stream_inputs
set_input_delay {*}$core_arrival -min 0.0 $stream_inputs
set_output_delay {*}$core_arrival -max 3.5 $stream_outputs
set_output_delay {*}$core_arrival -min 0.0 $stream_outputs

# AHB-Lite slave, bus reset and interrupt
set bus_inputs [get_ports {hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready fabric_rst_n}]
set bus_outputs [get_ports {hrdata[*] hreadyout hresp irq}]
set_input_delay {*}$fabric_arrival -max 10.0 $bus_inputs
set_input_delay {*}$fabric_arrival -min 0.0 $bus_inputs
set_output_delay {*}$fabric_arrival -max 10.0 $bus_outputs
set_output_delay {*}$fabric_arrival -min 0.0 $bus_outputs

# Core reset
# core_rst_n is asynchronous and reaches only the reset synchronizer, the clear of the alive-flag
# synchronizer and, in test mode, the register clears. Bound its wire to one core period.
set_max_delay 8.00 -ignore_clock_latency -from [get_ports core_rst_n]
# No clock launches core_rst_n, so there is no hold or removal relation to check.
set_false_path -hold -from [get_ports core_rst_n]

# Clock-domain crossings
# The request and the held address and data from the bus side end in a synchronizer or in registers
# that the synchronized request qualifies. Bound the wires to one core period.
set_max_delay 8.00 -ignore_clock_latency -from [get_clocks fabric_clk] -to [get_clocks core_clk]
# The capture side waits for the synchronizer, so a hold check across the crossing has no meaning.
set_false_path -hold -from [get_clocks fabric_clk] -to [get_clocks core_clk]
# The acknowledge, busy level, alive flag, interrupt sources and the held response end in a synchronizer or in
# registers that the synchronized acknowledge qualifies. Bound the wires to one core period.
set_max_delay 8.00 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fabric_clk]
# The capture side waits for the synchronizer, so a hold check across the crossing has no meaning.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fabric_clk]
