# Floorplan

source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] macro_plan.tcl]
read_verilog $::env(NETLIST)
link_design $design_top

# Insert scan before sizing, since the outline is defined on the scan-inserted netlist
source [file join [file dirname [info script]] scan_swap.tcl]

# Measure the standard-cell and SRAM areas
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set sram_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
    if {[$master isBlock]} {
        set sram_area [expr {$sram_area + $area}]
    } elseif {[$master getType] ni {CORE_SPACER CORE_WELLTAP}} {
        set cell_area [expr {$cell_area + $area}]
        set site [$master getSite]
    }
}

# Return the area of a union of boxes {x0 y0 x1 y1}
proc union_area {boxes} {
    set xs {}
    foreach box $boxes {
        lappend xs [lindex $box 0] [lindex $box 2]
    }
    set xs [lsort -real -unique $xs]
    set area 0.0
    foreach left [lrange $xs 0 end-1] right [lrange $xs 1 end] {
        set spans {}
        foreach box $boxes {
            lassign $box bx0 by0 bx1 by1
            if {$bx0 <= $left && $bx1 >= $right} {
                lappend spans [list $by0 $by1]
            }
        }
        set covered 0.0
        set top -1e30
        foreach span [lsort -real -index 0 $spans] {
            lassign $span bottom upper
            if {$upper > $top} {
                set covered [expr {$covered + $upper - max($bottom, $top)}]
                set top $upper
            }
        }
        set area [expr {$area + $covered * ($right - $left)}]
    }
    return $area
}

# Return the area that the SRAMs and their halos take from a core of the given width
proc blocked_area {width {height {}}} {
    global aspect_ratio macro_halo core_margin_x core_margin_y
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    if {$height eq {}} {
        set height [expr {$aspect_ratio * $width}]
    }
    set core [list $core_margin_x $core_margin_y [expr {$core_margin_x + $width}] [expr {$core_margin_y + $height}]]
    lassign $core cx0 cy0 cx1 cy1
    set boxes {}
    foreach {name place} [plan_macros $core] {
        lassign $place x y
        set master [[$block findInst $name] getMaster]
        set x1 [expr {$x + [$master getWidth] / double($dbu) + $macro_halo}]
        set y1 [expr {$y + [$master getHeight] / double($dbu) + $macro_halo}]
        lappend boxes [list [expr {max($cx0, $x - $macro_halo)}] [expr {max($cy0, $y - $macro_halo)}] \
                           [expr {min($cx1, $x1)}] [expr {min($cy1, $y1)}]]
    }
    return [union_area $boxes]
}

# Size the core so that the cells fill the start utilization of the placeable area
set width [expr {sqrt(($cell_area / $start_utilization + $sram_area) / $aspect_ratio)}]
for {set step 0} {$step < 6} {incr step} {
    set width [expr {sqrt(($cell_area / $start_utilization + [blocked_area $width]) / $aspect_ratio)}]
}

# Snap the core to whole sites and rows
set site_width [expr {[$site getWidth] / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]
set core_width [expr {ceil($width / $site_width) * $site_width}]
set core_height [expr {ceil($aspect_ratio * $core_width / $row_height) * $row_height}]

# Solve the height for a fixed core width instead
if {$fixed_core_width ne {}} {
    set core_width $fixed_core_width
    set height [expr {($cell_area / $start_utilization + $sram_area) / $core_width}]
    for {set step 0} {$step < 6} {incr step} {
        set height [expr {($cell_area / $start_utilization + [blocked_area $core_width $height]) / $core_width}]
    }
    set core_height [expr {ceil($height / $row_height) * $row_height}]
    puts [format "floorplan: core width fixed at %.2f um, height solved for %.0f %% start utilization" \
        $core_width [expr {100.0 * $start_utilization}]]
}

# Keep the outline of the layout named by FLOORPLAN_OUTLINE, when the 1.4 rules give one
# A new netlist of the same function sizes to a slightly different core, and the
# outline, the SRAM places and the pins of release 1.3 are frozen.
if {[info exists ::env(FLOORPLAN_OUTLINE)]} {
    set outline [open $::env(FLOORPLAN_OUTLINE)]
    while {[gets $outline line] >= 0} {
        regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> outline_units
        if {[regexp {^DIEAREA \( 0 0 \) \( (\d+) (\d+) \)} $line -> die_x die_y]} {
            break
        }
    }
    close $outline
    set core_width [expr {$die_x / double($outline_units) - 2 * $core_margin_x}]
    set core_height [expr {$die_y / double($outline_units) - 2 * $core_margin_y}]
    puts [format "floorplan: outline of %s, core %.2f x %.2f um" $::env(FLOORPLAN_OUTLINE) $core_width $core_height]
}
set blocked [blocked_area $core_width [expr {$fixed_core_width ne {} ? $core_height : {}}]]
set placeable [expr {$core_width * $core_height - $blocked}]

puts [format "floorplan: standard cells %.0f um2, SRAMs %.0f um2" $cell_area $sram_area]
puts [format "floorplan: core %.2f x %.2f um (%.4f mm2), height over width %.3f" \
    $core_width $core_height [expr {$core_width * $core_height / 1e6}] [expr {$core_height / $core_width}]]
puts [format "floorplan: SRAMs and halos %.0f um2, placeable %.0f um2, start utilization %.2f %%" \
    $blocked $placeable [expr {100.0 * $cell_area / $placeable}]]

# Make the die, rows and tracks
set core_box [list $core_margin_x $core_margin_y [expr {$core_margin_x + $core_width}] [expr {$core_margin_y + $core_height}]]
set die_box [list 0 0 [expr {$core_width + 2 * $core_margin_x}] [expr {$core_height + 2 * $core_margin_y}]]
initialize_floorplan -die_area $die_box -core_area $core_box -site [$site getName]
foreach layer $track_layers {
    make_tracks $layer -x_offset 0 -x_pitch $track_pitch_x -y_offset 0 -y_pitch $track_pitch_y
}

# Give the supply stripes a grid to snap to
lassign $top_stripe_track offset pitch
make_tracks TopMetal1 -x_offset $offset -x_pitch $pitch -y_offset $offset -y_pitch $pitch

write_db $results/floorplan.odb
write_def $results/floorplan.def
