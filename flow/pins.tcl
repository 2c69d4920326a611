# Pin placement

source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] macro_plan.tcl]
read_db $results/macros.odb

set block [ord::get_db_block]

proc microns {value} {
    return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Find the band between the SRAM stacks and the mouth of the audio channel
set mic [[sram {u_mic_buffer[./]}] getBBox]
set rcv [[sram {u_rcv_buffer[./]}] getBBox]
set data_stack [[sram {u_dmem_bank1[./]}] getBBox]
set instruction_stack [[sram {u_imem_bank1[./]}] getBBox]
set band_bottom [expr {[microns [$data_stack yMax]] + $macro_halo}]
set band_top [expr {[microns [$instruction_stack yMin]] - $macro_halo}]

# Put the audio streams into the audio channel, clock and reset below the audio stack
set_io_pin_constraint -region left:[microns [$rcv yMax]]-[microns [$mic yMin]] \
    -pin_names [get_ports $audio_ports]
set_io_pin_constraint -region left:$band_bottom-[microns [$rcv yMin]] \
    -pin_names [get_ports $core_control_ports]

# Put the bus, interrupt and fabric clock on the east edge of the band
set_io_pin_constraint -region right:$band_bottom-$band_top \
    -pin_names [get_ports $bus_ports]

# Put the core chains west and the fabric chain east of the data stack
set west_end [expr {[microns [$data_stack xMin]] - $macro_halo}]
set east_start [expr {[microns [$data_stack xMax]] + $macro_halo}]
set core_chain_ports {}
for {set chain 0} {$chain < $core_chain_count} {incr chain} {
    lappend core_chain_ports scan_in[$chain] scan_out[$chain]
}
set_io_pin_constraint -region bottom:0-$west_end \
    -pin_names [get_ports [concat $core_chain_ports $scan_enable_port test_mode]]
set_io_pin_constraint -region bottom:$east_start-[microns [[$block getDieArea] xMax]] \
    -pin_names [get_ports [list scan_in[$core_chain_count] scan_out[$core_chain_count]]]

place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -corner_avoidance 10

write_db $results/pins.odb
write_def $results/pins.def
