# Spare cells on the routed 1.1 database

source [file join [file dirname [info script]] load.tcl]
read_db $::env(SPARE_START_DB)
set spare_out $::env(SPARE_RESULTS)
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Take the fill out, so that its sites are free
remove_fillers
set start_cells [dict create]
foreach inst [$block getInsts] {
    dict set start_cells [$inst getName] 1
}

# Read the plan
set mixes [dict create]
set groups {}
set plan [open $::env(SPARE_PLAN)]
foreach line [split [read $plan] \n] {
    set words [regexp -all -inline {\S+} [regsub {#.*} $line ""]]
    switch -- [lindex $words 0] {
        mix { dict set mixes [lindex $words 1] [lrange $words 2 end] }
        tie { lassign [lrange $words 1 end] tie_cell tie_fanout }
        flop { lassign [lrange $words 1 end] flop_cell flop_reach_um }
        group { lappend groups [lrange $words 1 end] }
        reach {}
        "" {}
        default { error "spare: unknown plan line: $line" }
    }
}
close $plan
puts "spare: [llength $groups] groups, tie cell $tie_cell, fanout $tie_fanout"

# Collect the blocked spans of every row
# Cells, halos and mouth blockages block their rows. The slice column and the
# cells on port nets get a margin, so that later fixes to their paths still
# find room beside them.
set keep_margin [expr {int(5.0 * $dbu)}]
set keep_out {}
foreach box_owner [list $::env(SPARE_SLICES)] {
    set table [open $box_owner]
    gets $table
    set x0 1e12; set y0 1e12; set x1 -1e12; set y1 -1e12
    foreach line [split [string trim [read $table]] \n] {
        set inst [$block findInst [lindex [split $line \t] 0]]
        if {$inst eq "NULL"} {
            error "spare: no instance [lindex [split $line \t] 0] of $box_owner"
        }
        set box [$inst getBBox]
        set x0 [expr {min($x0, [$box xMin])}]; set y0 [expr {min($y0, [$box yMin])}]
        set x1 [expr {max($x1, [$box xMax])}]; set y1 [expr {max($y1, [$box yMax])}]
    }
    close $table
    lappend keep_out [list [expr {int($x0) - $keep_margin}] [expr {int($y0) - $keep_margin}] \
        [expr {int($x1) + $keep_margin}] [expr {int($y1) + $keep_margin}]]
}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} {
        continue
    }
    foreach iterm [$net getITerms] {
        set box [[$iterm getInst] getBBox]
        lappend keep_out [list [expr {[$box xMin] - $keep_margin}] [expr {[$box yMin] - $keep_margin}] \
            [expr {[$box xMax] + $keep_margin}] [expr {[$box yMax] + $keep_margin}]]
    }
}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend keep_out [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

set rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    lappend rows [list [$box yMin] [$box yMax] [$box xMin] [$box xMax] [$row getOrient]]
}
set rows [lsort -integer -index 0 $rows]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_base [lindex [lindex $rows 0] 0]
set row_height [expr {[lindex [lindex $rows 0] 1] - $row_base}]

# Note each blocked span under the index of its row
set busy [dict create]
proc block_span {x0 y0 x1 y1} {
    set first [expr {max(0, ($y0 - $::row_base) / $::row_height)}]
    set last [expr {($y1 - $::row_base + $::row_height - 1) / $::row_height - 1}]
    for {set index $first} {$index <= $last} {incr index} {
        dict lappend ::busy $index [list $x0 $x1]
    }
}
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    block_span [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}
foreach box $keep_out {
    block_span {*}$box
}
dict for {index spans} $busy {
    dict set busy $index [lsort -integer -index 0 $spans]
}

proc free_spans {row} {
    lassign $row y0 y1 x0 x1
    set spans {}
    set cursor $x0
    set index [expr {($y0 - $::row_base) / $::row_height}]
    set blocked {}
    if {[dict exists $::busy $index]} {
        set blocked [dict get $::busy $index]
    }
    foreach span $blocked {
        lassign $span b0 b1
        if {$b0 > $cursor} {
            lappend spans [list $cursor [expr {min($b0, $x1)}]]
        }
        set cursor [expr {max($cursor, $b1)}]
    }
    if {$cursor < $x1} {
        lappend spans [list $cursor $x1]
    }
    return $spans
}

# Find the free site nearest a point for a cell of the given width
proc nearest_site {width x y reach} {
    set best {}
    set best_distance 1e30
    foreach row $::rows {
        lassign $row y0 y1 row_x0
        set centre_y [expr {($y0 + $y1) / 2}]
        if {abs($centre_y - $y) > $reach} {
            continue
        }
        foreach span [free_spans $row] {
            lassign $span s0 s1
            set s0 [expr {max($s0, $x - $reach)}]
            set s1 [expr {min($s1, $x + $reach)}]
            # align to the row's sites
            set s0 [expr {$row_x0 + int(ceil(double($s0 - $row_x0) / $::site_width)) * $::site_width}]
            if {$s1 - $s0 < $width} {
                continue
            }
            set left [expr {$x - $width / 2}]
            set left [expr {$row_x0 + int(round(double($left - $row_x0) / $::site_width)) * $::site_width}]
            set left [expr {max($s0, min($left, $s1 - $width))}]
            set left [expr {$row_x0 + int(floor(double($left - $row_x0) / $::site_width)) * $::site_width}]
            if {$left < $s0} {
                set left [expr {$left + $::site_width}]
            }
            if {$left + $width > $s1} {
                continue
            }
            set distance [expr {abs($left + $width / 2 - $x) + abs($centre_y - $y)}]
            if {$distance < $best_distance} {
                set best_distance $distance
                set best [list $left $y0 $row]
            }
        }
    }
    if {$best eq ""} {
        error "spare: no free site for width $width near [expr {$x / $::dbu}] [expr {$y / $::dbu}]"
    }
    return $best
}

# Place cells side by side at the free span nearest a point, and take the span
set group_reach [expr {int(70 * $dbu)}]
proc place_block {insts x y} {
    set width 0
    foreach inst $insts {
        incr width [[$inst getMaster] getWidth]
    }
    lassign [nearest_site $width $x $y $::group_reach] left bottom row
    set index [expr {($bottom - $::row_base) / $::row_height}]
    dict lappend ::busy $index [list $left [expr {$left + $width}]]
    dict set ::busy $index [lsort -integer -index 0 [dict get $::busy $index]]
    foreach inst $insts {
        $inst setOrient [lindex $row 4]
        $inst setLocation $left $bottom
        $inst setPlacementStatus PLACED
        incr left [[$inst getMaster] getWidth]
    }
}

proc input_pins {inst} {
    set pins {}
    foreach mterm [[$inst getMaster] getMTerms] {
        if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] eq "SIGNAL" && [$mterm getName] ne "CLK"} {
            lappend pins [$inst findITerm [$mterm getName]]
        }
    }
    return $pins
}

# Whether a clock net drives a further buffer of its tree
# Some nets named as leaves feed other leaf buffers, and a flop on one of those
# would be clocked well ahead of the registers.
proc drives_buffer {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [regexp {^sg13g2_(buf|inv)} [[[$iterm getInst] getMaster] getName]]} {
            return 1
        }
    }
    return 0
}

# Leaf nets of each free-running clock tree, with their sink counts
proc leaf_nets {clock} {
    if {[dict exists $::leaf_cache $clock]} {
        return [dict get $::leaf_cache $clock]
    }
    set leaves {}
    foreach inst [$::block getInsts] {
        if {![string match "clkbuf_leaf_*_$clock" [$inst getName]]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && ![drives_buffer [$iterm getNet]]} {
                lappend leaves [$iterm getNet]
            }
        }
    }
    dict set ::leaf_cache $clock $leaves
    return $leaves
}
set leaf_cache [dict create]

proc sink_count {net} {
    set count 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr count
        }
    }
    return $count
}

# Nearest pin of a net to a point, with its distance
proc nearest_pin {net x y} {
    set best [list 1e30 0 0]
    foreach iterm [$net getITerms] {
        set box [[$iterm getInst] getBBox]
        set cx [expr {([$box xMin] + [$box xMax]) / 2}]
        set cy [expr {([$box yMin] + [$box yMax]) / 2}]
        set distance [expr {abs($cx - $x) + abs($cy - $y)}]
        if {$distance < [lindex $best 0]} {
            set best [list $distance $cx $cy]
        }
    }
    return $best
}

# Distance from a cell to the nearest other pin of a net
proc nearest_pin_other {net inst} {
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set best [list 1e30 0 0]
    foreach iterm [$net getITerms] {
        if {[$iterm getInst] eq $inst} {
            continue
        }
        set other [[$iterm getInst] getBBox]
        set distance [expr {abs(([$other xMin] + [$other xMax]) / 2 - $x) + abs(([$other yMin] + [$other yMax]) / 2 - $y)}]
        if {$distance < [lindex $best 0]} {
            set best [list $distance]
        }
    }
    return $best
}

# Add the groups
set added {}
set tie_nets {}
set clock_nets {}
foreach group $groups {
    lassign $group name x_um y_um mix clock flop_count
    set x [expr {int($x_um * $dbu)}]
    set y [expr {int($y_um * $dbu)}]
    set cells {}
    set flops {}
    set index [dict create]
    foreach {kind cell count} [dict get $mixes $mix] {
        for {set i 0} {$i < $count} {incr i} {
            dict incr index $kind
            set inst_name spare_${name}_${kind}_[dict get $index $kind]
            set inst [odb::dbInst_create $block [$db findMaster sg13g2_$cell] $inst_name]
            if {$inst eq "NULL"} {
                error "spare: $inst_name not created"
            }
            lappend cells $inst
        }
    }

    # place each flop beside the nearest leaf of the group's clock that has room
    # Most registers sit on gated branches, so free-running leaves with room are
    # few, and the flop goes to the leaf rather than the leaf's wire to the flop.
    for {set i 1} {$i <= $flop_count} {incr i} {
        set flop [odb::dbInst_create $block [$db findMaster sg13g2_$flop_cell] spare_${name}_flop_$i]
        set best ""
        set best_pin {}
        foreach net [leaf_nets $clock] {
            if {[sink_count $net] >= 8} {
                continue
            }
            set pin [nearest_pin $net $x $y]
            if {$best eq "" || [lindex $pin 0] < [lindex $best_pin 0]} {
                set best $net
                set best_pin $pin
            }
        }
        # keep 20 um for the free site, which need not be at the leaf's pin
        if {$best eq "" || [lindex $best_pin 0] > ($flop_reach_um - 20) * $dbu} {
            error "spare: no $clock leaf with room within $flop_reach_um um of group $name"
        }
        place_block [list $flop] [lindex $best_pin 1] [lindex $best_pin 2]
        set box [$flop getBBox]
        set away [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
        if {$away > $flop_reach_um * $dbu} {
            error "spare: [$flop getName] placed [expr {$away / $dbu}] um from its group's point"
        }
        [$flop findITerm CLK] connect $best
        if {[lsearch -exact $clock_nets $best] < 0} {
            lappend clock_nets $best
        }
        set wire [lindex [nearest_pin_other $best $flop] 0]
        puts [format "spare: %s clocked from %s, %d sinks, %.1f um from its nearest pin, %.1f um from the group's point" \
            [$flop getName] [$best getName] [sink_count $best] [expr {$wire / double($dbu)}] [expr {$away / double($dbu)}]]
        lappend cells $flop
        lappend flops $flop
    }

    # pair the gates around their ties, widest first
    # Each tie stands between the one or two gates that it drives, so that its
    # wires stay short and low on the stack. Flops take the widest free spans
    # nearest the point, each with a tie at the free site nearest its scan pins.
    set gates {}
    foreach inst $cells {
        if {[lsearch -exact $flops $inst] < 0} {
            lappend gates $inst
        }
    }
    set order [lsort -decreasing -command {apply {{a b} {
        expr {[[$a getMaster] getWidth] - [[$b getMaster] getWidth]}
    }}} $gates]
    set clusters {}
    set members {}
    foreach inst $order {
        set count [llength [input_pins $inst]]
        foreach member $members {
            incr count [llength [input_pins $member]]
        }
        if {[llength $members] == 2 || ([llength $members] > 0 && $count > $tie_fanout)} {
            lappend clusters $members
            set members {}
        }
        lappend members $inst
    }
    if {[llength $members] > 0} {
        lappend clusters $members
    }
    foreach flop $flops {
        lappend clusters [list $flop]
    }

    # place each tie with its cells, nearest the planned point
    set ties 0
    foreach members $clusters {
        incr ties
        set tie [odb::dbInst_create $block [$db findMaster sg13g2_$tie_cell] spare_${name}_${tie_cell}_$ties]
        if {[lsearch -exact $flops [lindex $members 0]] >= 0} {
            set box [[[lindex $members 0] findITerm SCD] getBBox]
            place_block [list $tie] [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
        } else {
            place_block [linsert $members 1 $tie] $x $y
        }
        set net [odb::dbNet_create $block spare_${name}_tie_$ties]
        foreach iterm [$tie getITerms] {
            if {[$iterm isOutputSignal]} {
                $iterm connect $net
            }
        }
        foreach member $members {
            foreach iterm [input_pins $member] {
                $iterm connect $net
            }
        }
        lappend tie_nets $net
        lappend cells $tie
    }

    lappend added {*}$cells

    # report the group
    set x0 1e12; set y0 1e12; set x1 -1e12; set y1 -1e12
    foreach inst $cells {
        set box [$inst getBBox]
        set x0 [expr {min($x0, [$box xMin])}]; set y0 [expr {min($y0, [$box yMin])}]
        set x1 [expr {max($x1, [$box xMax])}]; set y1 [expr {max($y1, [$box yMax])}]
    }
    puts [format "spare: group %s, %d cells (%d ties) in %.1f %.1f %.1f %.1f" $name [llength $cells] $ties \
        [expr {$x0 / $dbu}] [expr {$y0 / $dbu}] [expr {$x1 / $dbu}] [expr {$y1 / $dbu}]]
}

# Connect the supplies of the new cells
global_connect

# Legalize the new cells only, with every start cell locked
set locked {}
foreach inst [$block getInsts] {
    if {[dict exists $start_cells [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
set before [dict create]
foreach inst $added {
    dict set before [$inst getName] [$inst getLocation]
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose
set moved 0
foreach inst $added {
    if {[dict get $before [$inst getName]] ne [$inst getLocation]} {
        incr moved
        puts "spare: legalizing moved [$inst getName]"
    }
}

# Write the nets for the router
set area 0.0
foreach inst $added {
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set list [open $spare_out/spare_tie_nets.txt w]
foreach net $tie_nets {
    puts $list [$net getName]
}
close $list
set list [open $spare_out/spare_clock_nets.txt w]
foreach net $clock_nets {
    puts $list [$net getName]
}
close $list
puts [format "spare: %d cells added, %.1f um2, %d moved by legalizing, %d tie nets, %d clock leaves" \
    [llength $added] $area $moved [llength $tie_nets] [llength $clock_nets]]
report_design_area
write_db $spare_out/spare_cells.odb
write_def $spare_out/spare_cells.def
