# Port groups of the working constraints

# Each group has its side (inputs are timed from, outputs to), its clock and its ports.
set port_groups {
    stream_inputs      from core_clk   {mic_data[*] mic_valid rcv_ready}
    stream_outputs     to   core_clk   {mic_ready rcv_valid rcv_data[*]}
    bus_inputs         from fabric_clk {hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready fabric_rst_n}
    bus_outputs        to   fabric_clk {hrdata[*] hreadyout hresp irq}
    core_scan_inputs   from core_clk   {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}
    core_scan_outputs  to   core_clk   {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}
    fabric_scan_input  from fabric_clk {scan_in[7]}
    fabric_scan_output to   fabric_clk {scan_out[7]}
    core_rst_n         from core_clk   {core_rst_n}
}
set unclocked_ports {core_clk fabric_clk scan_en test_mode}

# Stop where a port is in no group
set grouped {}
foreach {name side clock patterns} $port_groups {
    foreach port [get_ports $patterns] {
        lappend grouped [get_full_name $port]
    }
}
foreach port [concat [all_inputs] [all_outputs]] {
    set name [get_full_name $port]
    if {$name ni $grouped && $name ni $unclocked_ports} {
        error "port groups: $name is in no group"
    }
}
