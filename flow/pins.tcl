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

# Copy the signal pins of the layout named by PINS_FROM, when the 1.4 rules give one
# The placer orders pins by the places of their cells, which a new netlist
# changes, and the pins of release 1.3 are frozen in place and layer.
if {[info exists ::env(PINS_FROM)]} {
    set tech [ord::get_db_tech]
    set west_shift 0
    if {$frame_audio_channel ne {}} {
        set west_shift [expr {[$rcv yMax] - round($frame_audio_channel * [$block getDbUnitsPerMicron])}]
        puts [format "pins: west pins moved by %.2f um with the audio channel" [microns $west_shift]]
    }
    set die [$block getDieArea]
    set copied 0
    set inside 0
    set name ""
    set boxes {}
    set file [open $::env(PINS_FROM)]
    while {[gets $file line] >= 0} {
        if {[regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> units] && $units != [$block getDefUnits]} {
            error "pins: $::env(PINS_FROM) has $units units to the micron, the database [$block getDefUnits]"
        } elseif {[string match "PINS *" $line]} {
            set inside 1
        } elseif {[string match "END PINS*" $line]} {
            break
        } elseif {!$inside} {
            continue
        } elseif {[regexp {^\s*- (\S+) } $line -> name]} {
            set boxes {}
            set signal [expr {![string match "*+ SPECIAL*" $line]}]
        } elseif {[regexp {\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> layer x0 y0 x1 y1]} {
            lappend boxes [list $layer $x0 $y0 $x1 $y1]
        } elseif {$signal && [regexp {\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) N} $line -> status x y]} {
            set bterm [$block findBTerm $name]
            if {$bterm eq "NULL"} {
                error "pins: no port $name in the design"
            }
            if {$x < $y && $x < [$die xMax] - $x && $x < [$die yMax] - $y} {
                set y [expr {$y + $west_shift}]
            }
            set bpin [odb::dbBPin_create $bterm]
            foreach box $boxes {
                lassign $box layer x0 y0 x1 y1
                odb::dbBox_create $bpin [$tech findLayer $layer] [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}]
            }
            $bpin setPlacementStatus $status
            incr copied
        }
    }
    close $file
    puts "pins: $copied signal pins copied from $::env(PINS_FROM)"
} else {
    place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -corner_avoidance 10
}

write_db $results/pins.odb
write_def $results/pins.def
