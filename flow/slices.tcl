# Register file slices and audio capture registers

source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] macro_plan.tcl]
read_db $results/power_grid.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Collect the sliced registers by name, as {column register bit slice} for every flop
# Brackets in the names may be escaped.
# Within a slice the entries come first from the west, then the bypass registers and the accumulator bit
# beside the subword ALU and the multiply array.
set sliced {}
set entries 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![regexp {u_simd[./]} $name] || [$inst findITerm SCD] eq "NULL"} {
        continue
    }
    if {[regexp {[./]u_regfile[./]gen_entry\\?\[(\d+)\\?\][./]entry_q\\?\[(\d+)\\?\]($|\$)} $name -> entry bit]} {
        dict set sliced $name [list $entry entry_q\[$entry\] $bit $bit]
        set entries [expr {max($entries, $entry + 1)}]
    } elseif {[regexp {[./](load_copy_w_q|result_mw_q|alu_result_em_q)\\?\[(\d+)\\?\]($|\$)} $name -> register bit]} {
        dict set sliced $name [list $register $register $bit $bit]
    } elseif {[regexp {[./]u_multiply[./]acc([01])_q\\?\[(\d+)\\?\]($|\$)} $name -> accumulator bit]} {
        dict set sliced $name [list accumulator acc${accumulator}_q $bit [expr {32 * $accumulator + $bit}]]
    }
}
set order {}
for {set entry 0} {$entry < $entries} {incr entry} {
    lappend order $entry
}
lappend order load_copy_w_q result_mw_q alu_result_em_q accumulator
set per_slice [llength $order]
if {[dict size $sliced] != $slice_count * $per_slice} {
    error "slices: found [dict size $sliced] sliced flops, expected $slice_count x $per_slice"
}
puts "slices: $entries register file entries, $per_slice flops in each of $slice_count slices"

# Start the column east of the audio stack and centre it in the band between the SRAM stacks
set row_height [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / double($dbu)}]
set site_width [expr {[[[lindex [$block getRows] 0] getSite] getWidth] / double($dbu)}]
set core [$block getCoreArea]
set core_x [expr {[$core xMin] / double($dbu)}]
set core_y [expr {[$core yMin] / double($dbu)}]
set audio_east [expr {[[[sram {u_mic_buffer[./]}] getBBox] xMax] / double($dbu) + $macro_halo}]
set band_bottom [expr {[[[sram {u_dmem_bank1[./]}] getBBox] yMax] / double($dbu) + $macro_halo}]
set band_top [expr {[[[sram {u_imem_bank1[./]}] getBBox] yMin] / double($dbu) - $macro_halo}]
set column_height [expr {$slice_count * $slice_rows * $row_height}]
set column_x [expr {$core_x + ceil((max($slice_x, $audio_east) - $core_x) / $site_width) * $site_width}]
set slice_height [expr {$slice_rows * $row_height}]
set column_y [expr {$core_y + floor((($band_bottom + $band_top - $column_height) / 2.0 - $core_y) / $slice_height) * $slice_height}]
if {$column_y < $band_bottom || $column_y + $column_height > $band_top} {
    error "slices: the column does not fit into the band from $band_bottom to $band_top"
}
puts [format "slices: column at x %.2f to %.2f, y %.2f to %.2f um" $column_x \
    [expr {$column_x + $per_slice * $slice_flop_pitch}] $column_y [expr {$column_y + $column_height}]]

# Return the orientation of the row at a height in microns
proc row_orientation {y} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    foreach row [[ord::get_db_block] getRows] {
        if {[lindex [$row getOrigin] 1] == round($y * $dbu)} {
            return [$row getOrient]
        }
    }
    error "slices: no row at y $y"
}

# Fix every sliced flop in the lower row of its slice and write the slot table
set table [open $results/slices.tsv w]
puts $table "instance\tregister\tbit\tslice\tx_um\ty_um"
dict for {name slot} $sliced {
    lassign $slot column register bit slice
    set x [expr {$column_x + [lsearch -exact $order $column] * $slice_flop_pitch}]
    set y [expr {$column_y + $slice * $slice_height}]
    set inst [$block findInst $name]
    $inst setOrient [row_orientation $y]
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus FIRM
    puts $table [format "%s\t%s\t%d\t%d\t%.3f\t%.3f" $name $register $bit $slice $x $y]
}
close $table
puts "slices: [dict size $sliced] flops fixed, slot table $results/slices.tsv"

# Find the free rows of the audio channel, nearest to the receiver buffer first
set rcv_box [[sram {u_rcv_buffer[./]}] getBBox]
set mic_box [[sram {u_mic_buffer[./]}] getBBox]
set channel_rows {}
foreach row [$block getRows] {
    set y [lindex [$row getOrigin] 1]
    set span [$row getBBox]
    if {[$span xMin] <= [$rcv_box xMin] && [$span xMax] >= [$rcv_box xMax]
        && $y >= [$rcv_box yMax] && $y + [[$row getSite] getHeight] <= [$mic_box yMin]} {
        lappend channel_rows [list $y $row]
    }
}
set channel_rows [lsort -integer -index 0 $channel_rows]
if {[llength $channel_rows] < 2 * $audio_capture_rows} {
    error "slices: the audio channel has [llength $channel_rows] rows, [expr {2 * $audio_capture_rows}] needed"
}

# Fix each capture flop in front of its read data pin
# The pins stand 11.24 um apart, closer than a flop is wide, so the bits alternate between rows.
set capture_table [open $results/audio_capture.tsv w]
puts $capture_table "instance\tregister\tbit\trow\tx_um\ty_um"
set captured 0
foreach {port buffer rows} [list u_rcv {u_rcv_buffer[./]} [lrange $channel_rows 0 [expr {$audio_capture_rows - 1}]] \
                                 u_mic {u_mic_buffer[./]} [lreverse [lrange $channel_rows end-[expr {$audio_capture_rows - 1}] end]]] {
    set macro [sram $buffer]
    set flops 0
    foreach inst [$block getInsts] {
        if {![regexp "^${port}\[./\]capture_q\\\\?\\\[(\\d+)\\\\?\\\](\$|\\\$)" [$inst getName] -> bit]} {
            continue
        }
        set pin [[$macro findITerm A_DOUT\[$bit\]] getBBox]
        lassign [lindex $rows [expr {$bit % $audio_capture_rows}]] y row
        set origin_x [lindex [$row getOrigin] 0]
        set site_dbu [[$row getSite] getWidth]
        set center [expr {([$pin xMin] + [$pin xMax]) / 2}]
        set x [expr {$origin_x + round(($center - [[$inst getMaster] getWidth] / 2 - $origin_x) / double($site_dbu)) * $site_dbu}]
        $inst setOrient [$row getOrient]
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
        puts $capture_table [format "%s\t%s.capture_q\t%d\t%s\t%.3f\t%.3f" [$inst getName] $port $bit [$row getName] \
            [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
        incr flops
    }
    if {$flops != 32} {
        error "slices: found $flops capture flops of $port, expected 32"
    }
    incr captured $flops
}
close $capture_table
puts "slices: $captured audio capture flops fixed, slot table $results/audio_capture.tsv"

# Fix each stream output register in the audio channel in front of its pin, releases 1.4.2 and 1.5.2 only
# The rows between the capture rows are taken nearest the pin first, and in a row the column nearest the edge.
if {$output_registers} {
    set free_rows [lrange $channel_rows $audio_capture_rows end-$audio_capture_rows]
    set core_x_dbu [$core xMin]
    set pitch_dbu [expr {round($output_register_pitch * $dbu)}]
    set edge_dbu [expr {round($output_register_edge * $dbu)}]
    set wanted {}
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        set listed 0
        foreach pattern $output_register_ports {
            if {[string match $pattern $name]} {
                set listed 1
            }
        }
        if {!$listed} {
            continue
        }
        set flop ""
        foreach iterm [[$bterm getNet] getITerms] {
            if {[$iterm isOutputSignal]} {
                set flop [$iterm getInst]
            }
        }
        if {$flop eq "" || [$flop findITerm SCD] eq "NULL"} {
            error "slices: output $name is not driven by a scan register"
        }
        set box [$bterm getBBox]
        lappend wanted [list [expr {([$box yMin] + [$box yMax]) / 2}] $name $flop]
    }
    if {[llength $wanted] != $output_register_count} {
        error "slices: [llength $wanted] ports match $output_register_ports, expected $output_register_count"
    }
    set taken {}
    set output_table [open $results/output_registers.tsv w]
    puts $output_table "instance\tport\tpin_y_um\tx_um\ty_um"
    foreach entry [lsort -integer -index 0 $wanted] {
        lassign $entry pin_y name flop
        set ranked {}
        foreach row $free_rows {
            lassign $row y dbrow
            set middle [expr {$y + [[$dbrow getSite] getHeight] / 2}]
            lappend ranked [list [expr {abs($middle - $pin_y)}] $y $dbrow]
        }
        set placed 0
        foreach row [lsort -integer -index 0 $ranked] {
            lassign $row -> y dbrow
            set site_dbu [[$dbrow getSite] getWidth]
            set origin_x [lindex [$dbrow getOrigin] 0]
            for {set column 0} {$column < $output_register_columns && !$placed} {incr column} {
                if {[dict exists $taken $y,$column]} {
                    continue
                }
                set x [expr {$origin_x + int(ceil(($core_x_dbu + $edge_dbu + $column * $pitch_dbu - $origin_x) / double($site_dbu))) * $site_dbu}]
                dict set taken $y,$column 1
                $flop setOrient [$dbrow getOrient]
                $flop setLocation $x $y
                $flop setPlacementStatus FIRM
                puts $output_table [format "%s\t%s\t%.3f\t%.3f\t%.3f" [$flop getName] $name [expr {$pin_y / double($dbu)}] \
                    [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
                set placed 1
            }
            if {$placed} {
                break
            }
        }
        if {!$placed} {
            error "slices: no free slot for the register of $name"
        }
    }
    close $output_table
    puts "slices: [llength $wanted] stream output registers fixed in front of their pins, slot table $results/output_registers.tsv"
}

# Fix the data stack's read registers in front of their pins, release 1.5 only
# The load registers and the DMA data registers take a bank's read data in the
# cycle of the read. Left to the placer, they stood up to 1 mm from the pins.
if {$speed_layout} {
    set lower_box [[sram {u_dmem_bank0[./]}] getBBox]
    set upper_box [[sram {u_dmem_bank1[./]}] getBBox]
    set halo_dbu [expr {round($macro_halo * $dbu)}]
    set data_rows {}
    foreach row [$block getRows] {
        set y [lindex [$row getOrigin] 1]
        set span [$row getBBox]
        if {[$span xMin] <= [$lower_box xMin] && [$span xMax] >= [$lower_box xMax]
            && $y >= [$lower_box yMax] + $halo_dbu && $y + [[$row getSite] getHeight] <= [$upper_box yMin] - $halo_dbu} {
            lappend data_rows [list $y $row]
        }
    }
    set data_rows [lsort -integer -index 0 $data_rows]
    set groups {load_first_q 0 load_second_q 0 data_low_q 0 data_high_q 32}
    set needed [expr {3 * $data_capture_rows}]
    if {[llength $data_rows] < $needed} {
        error "slices: the data channel has [llength $data_rows] free rows, $needed needed"
    }
    set first [expr {([llength $data_rows] - $needed) / 2}]
    set macro [sram {u_dmem_bank0[./]}]
    set data_table [open $results/data_capture.tsv w]
    puts $data_table "instance\tregister\tbit\trow\tx_um\ty_um"
    set placed 0
    set band 0
    foreach {register offset} $groups {
        set module u_dma
        if {$register in {load_first_q load_second_q}} {
            set module u_core\[./\]u_data
        }
        set rows [lrange $data_rows [expr {$first + $band * $data_capture_rows}] [expr {$first + ($band + 1) * $data_capture_rows - 1}]]
        set flops 0
        foreach inst [$block getInsts] {
            if {![regexp "^${module}\[./\]${register}\\\\?\\\[(\\d+)\\\\?\\\](\$|\\\$)" [$inst getName] -> bit]} {
                continue
            }
            set pin_bit [expr {$bit + $offset}]
            set pin [[$macro findITerm A_DOUT\[$pin_bit\]] getBBox]
            lassign [lindex $rows [expr {$pin_bit % $data_capture_rows}]] y row
            set origin_x [lindex [$row getOrigin] 0]
            set site_dbu [[$row getSite] getWidth]
            set center [expr {([$pin xMin] + [$pin xMax]) / 2}]
            set x [expr {$origin_x + round(($center - [[$inst getMaster] getWidth] / 2 - $origin_x) / double($site_dbu)) * $site_dbu}]
            $inst setOrient [$row getOrient]
            $inst setLocation $x $y
            $inst setPlacementStatus FIRM
            puts $data_table [format "%s\t%s\t%d\t%s\t%.3f\t%.3f" [$inst getName] $register $bit [$row getName] \
                [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
            incr flops
        }
        set expected [expr {$register in {load_first_q load_second_q} ? 64 : 32}]
        if {$flops != $expected} {
            error "slices: found $flops flops of $register, expected $expected"
        }
        incr placed $flops
        if {$register ne "data_low_q"} {
            incr band
        }
    }
    close $data_table
    puts "slices: $placed data read flops fixed, slot table $results/data_capture.tsv"
}

write_db $results/slices.odb
write_def $results/slices.def
