# SRAM arrangement

proc snap {value grid} {
    return [expr {round($value / $grid) * $grid}]
}

# Return the orientation that turns the signal pins of a master to face down or up
proc facing {master direction} {
    set pin_y 0.0
    set pins 0
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ne "SIGNAL"} {
            continue
        }
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                set pin_y [expr {$pin_y + ([$box yMin] + [$box yMax]) / 2.0}]
                incr pins
            }
        }
    }
    set pins_low [expr {$pin_y / $pins < [$master getHeight] / 2.0}]
    if {($direction eq "down") == $pins_low} {
        return R0
    }
    return MX
}

# Place both SRAMs of a stack face to face, the lower one at y_lower
proc stack {upper lower x y_lower channel} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set lower_master [$lower getMaster]
    set y_upper [expr {$y_lower + [$lower_master getHeight] / double($dbu) + $channel}]
    return [list \
        [$lower getName] [list $x $y_lower [facing $lower_master up]] \
        [$upper getName] [list $x $y_upper [facing [$upper getMaster] down]]]
}

# Find the site of the standard-cell rows
proc core_site {} {
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
            if {[$master getType] eq "CORE" && [$master getSite] ne "NULL"} {
                return [$master getSite]
            }
        }
    }
    error "no standard-cell site found"
}

# Find an SRAM instance by name pattern
proc sram {pattern} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] && [regexp $pattern [$inst getName]]} {
            return $inst
        }
    }
    error "no SRAM instance matches $pattern"
}

# Plan every SRAM for a core box in microns
# Bank 0 of each stack lies on the core edge and bank 1 faces the band between the stacks.
proc plan_macros {core} {
    global instruction_channel data_channel audio_channel audio_corridor macro_halo audio_data_channel
    lassign $core x0 y0 x1 y1
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set grid [expr {[[ord::get_db_tech] getManufacturingGrid] / double($dbu)}]
    set places {}

    set imem0 [sram {u_imem_bank0[./]}]
    set imem1 [sram {u_imem_bank1[./]}]
    set width [expr {[[$imem0 getMaster] getWidth] / double($dbu)}]
    set height [expr {[[$imem0 getMaster] getHeight] / double($dbu)}]
    set x [snap [expr {($x0 + $x1 - $width) / 2.0}] $grid]
    set instruction_bottom [snap [expr {$y1 - 2 * $height - $instruction_channel}] $grid]
    lappend places {*}[stack $imem0 $imem1 $x $instruction_bottom $instruction_channel]

    set dmem0 [sram {u_dmem_bank0[./]}]
    set dmem1 [sram {u_dmem_bank1[./]}]
    lappend places {*}[stack $dmem1 $dmem0 $x $y0 $data_channel]
    set data_height [expr {[[$dmem0 getMaster] getHeight] / double($dbu)}]
    set data_top [expr {$y0 + 2 * $data_height + $data_channel}]

    set mic [sram {u_mic_buffer[./]}]
    set rcv [sram {u_rcv_buffer[./]}]
    set audio_height [expr {2 * [[$mic getMaster] getHeight] / double($dbu) + $audio_channel}]
    set band_middle [expr {($data_top + $instruction_bottom) / 2.0}]
    if {$audio_data_channel ne {}} {
        set band_middle [expr {($y0 + 2 * $data_height + $audio_data_channel + $instruction_bottom) / 2.0}]
    }

    # Align the audio channel's free space to the rows
    # Its lower edge falls on a row boundary, so no row between the two halos is
    # lost to the row cut.
    set row_height [expr {[[core_site] getHeight] / double($dbu)}]
    set audio_macro_height [expr {[[$rcv getMaster] getHeight] / double($dbu)}]
    set free_bottom [expr {$band_middle - $audio_height / 2.0 + $audio_macro_height + $macro_halo}]
    set free_bottom [expr {$y0 + ceil(($free_bottom - $y0) / $row_height) * $row_height}]
    set audio_bottom [snap [expr {$free_bottom - $audio_macro_height - $macro_halo}] $grid]

    # Leave a routing corridor along the west edge
    # The macros block Metal1 to Metal4, so without it every wire between the audio channel and the
    # logic south or north of the stack goes round through the channel's east mouth.
    set audio_x [snap [expr {$x0 + $audio_corridor}] $grid]
    lappend places {*}[stack $mic $rcv $audio_x $audio_bottom $audio_channel]

    return $places
}
