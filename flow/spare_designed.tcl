# Designed-in spare cells

# Sourced by the scan stitch stage after its rough placement. The groups of the
# spare plan are added at their planned points and fixed there, so that the
# timing-driven placement builds the design around them and the flops join the
# chains, the scan enable tree and the clock trees with every other register.
set spare_block [ord::get_db_block]
set spare_db [ord::get_db]
set spare_dbu [$spare_block getDefUnits]

# Read the plan
set spare_mixes [dict create]
set spare_groups {}
set plan [open $::env(DESIGNED_SPARES)]
foreach line [split [read $plan] \n] {
    set words [regexp -all -inline {\S+} [regsub {#.*} $line ""]]
    switch -- [lindex $words 0] {
        mix { dict set spare_mixes [lindex $words 1] [lrange $words 2 end] }
        tie { lassign [lrange $words 1 end] spare_tie_cell spare_tie_fanout }
        flop { lassign [lrange $words 1 end] spare_flop_cell spare_flop_reach }
        group { lappend spare_groups [lrange $words 1 end] }
        reach {}
        "" {}
        default { error "spare: unknown plan line: $line" }
    }
}
close $plan
puts "spare: [llength $spare_groups] groups from $::env(DESIGNED_SPARES), tie cell $spare_tie_cell, fanout $spare_tie_fanout"

# Collect the rows and the spans that fixed cells and blockages take
# The rough placement moves everything else again, so only SRAMs, slice and
# capture flops, halos and channel mouths block a row. The slice column keeps
# a margin of 5 um, so that its paths still find room beside it.
set spare_rows {}
foreach row [$spare_block getRows] {
    set box [$row getBBox]
    lappend spare_rows [list [$box yMin] [$box yMax] [$box xMin] [$box xMax] [$row getOrient]]
}
set spare_rows [lsort -integer -index 0 $spare_rows]
set spare_site [[[lindex [$spare_block getRows] 0] getSite] getWidth]
set spare_row_base [lindex $spare_rows 0 0]
set spare_row_height [expr {[lindex $spare_rows 0 1] - $spare_row_base}]
set spare_busy [dict create]

proc spare_block_span {x0 y0 x1 y1} {
    set first [expr {max(0, ($y0 - $::spare_row_base) / $::spare_row_height)}]
    set last [expr {($y1 - $::spare_row_base + $::spare_row_height - 1) / $::spare_row_height - 1}]
    for {set index $first} {$index <= $last} {incr index} {
        dict lappend ::spare_busy $index [list $x0 $x1]
    }
}

foreach inst [$spare_block getInsts] {
    if {[$inst getPlacementStatus] in {FIRM LOCKED FIXED COVER}} {
        set box [$inst getBBox]
        spare_block_span [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
}
foreach blockage [$spare_block getBlockages] {
    set box [$blockage getBBox]
    spare_block_span [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}
set margin [expr {int(5.0 * $spare_dbu)}]
set table [open $results/slices.tsv]
gets $table
set x0 1e12; set y0 1e12; set x1 -1e12; set y1 -1e12
while {[gets $table line] >= 0} {
    set box [[$spare_block findInst [lindex [split $line \t] 0]] getBBox]
    set x0 [expr {min($x0, [$box xMin])}]; set y0 [expr {min($y0, [$box yMin])}]
    set x1 [expr {max($x1, [$box xMax])}]; set y1 [expr {max($y1, [$box yMax])}]
}
close $table
spare_block_span [expr {int($x0) - $margin}] [expr {int($y0) - $margin}] [expr {int($x1) + $margin}] [expr {int($y1) + $margin}]

# Return the free spans of a row
proc spare_free_spans {row} {
    lassign $row y0 y1 x0 x1
    set spans {}
    set cursor $x0
    set index [expr {($y0 - $::spare_row_base) / $::spare_row_height}]
    set blocked {}
    if {[dict exists $::spare_busy $index]} {
        set blocked [lsort -integer -index 0 [dict get $::spare_busy $index]]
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

# Place cells side by side on the free sites nearest a point, fix them and take their span
proc spare_place {insts x y reach} {
    set width 0
    foreach inst $insts {
        incr width [[$inst getMaster] getWidth]
    }
    set best {}
    set best_distance 1e30
    foreach row $::spare_rows {
        lassign $row y0 y1 row_x0
        set centre_y [expr {($y0 + $y1) / 2}]
        if {abs($centre_y - $y) > $reach} {
            continue
        }
        foreach span [spare_free_spans $row] {
            lassign $span s0 s1
            set s0 [expr {$row_x0 + int(ceil(double(max($s0, $x - $reach) - $row_x0) / $::spare_site)) * $::spare_site}]
            set s1 [expr {min($s1, $x + $reach)}]
            if {$s1 - $s0 < $width} {
                continue
            }
            set left [expr {$row_x0 + int(round(double($x - $width / 2 - $row_x0) / $::spare_site)) * $::spare_site}]
            set left [expr {max($s0, $left)}]
            while {$left + $width > $s1} {
                incr left -$::spare_site
            }
            set distance [expr {abs($left + $width / 2 - $x) + abs($centre_y - $y)}]
            if {$distance < $best_distance} {
                set best_distance $distance
                set best [list $left $y0 $row]
            }
        }
    }
    if {$best eq ""} {
        error "spare: no free span of [expr {$width / double($::spare_dbu)}] um within [expr {$reach / $::spare_dbu}] um of\
            [expr {$x / $::spare_dbu}] [expr {$y / $::spare_dbu}]"
    }
    lassign $best left bottom row
    dict lappend ::spare_busy [expr {($bottom - $::spare_row_base) / $::spare_row_height}] [list $left [expr {$left + $width}]]
    foreach inst $insts {
        $inst setOrient [lindex $row 4]
        $inst setLocation $left $bottom
        $inst setPlacementStatus FIRM
        incr left [[$inst getMaster] getWidth]
    }
}

proc spare_inputs {inst} {
    set pins {}
    foreach mterm [[$inst getMaster] getMTerms] {
        if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] eq "SIGNAL" && [$mterm getName] ne "CLK"} {
            lappend pins [$inst findITerm [$mterm getName]]
        }
    }
    return $pins
}

# Find the reset of each clock domain
# A spare flop on a chain must not be held in reset, or it would stop the
# shift. It takes the reset that most reset registers of its clock take, so
# it starts known and loads its tied data like a register.
proc spare_clock_port {net} {
    if {[dict exists $::spare_clock_of [$net getName]]} {
        return [dict get $::spare_clock_of [$net getName]]
    }
    set port ""
    foreach bterm [$net getBTerms] {
        set port [$bterm getName]
    }
    foreach pin [$net getITerms] {
        if {[$pin isOutputSignal]} {
            set inst [$pin getInst]
            set input [expr {[$inst findITerm CLK] ne "NULL" ? [$inst findITerm CLK] : [$inst findITerm A]}]
            if {$input ne "NULL" && [$input getNet] ne "NULL"} {
                set port [spare_clock_port [$input getNet]]
            }
        }
    }
    dict set ::spare_clock_of [$net getName] $port
    return $port
}
set spare_clock_of [dict create]
set reset_counts [dict create]
foreach inst [$spare_block getInsts] {
    set clock [$inst findITerm CLK]
    set reset [$inst findITerm RESET_B]
    if {$clock eq "NULL" || $reset eq "NULL" || [$clock getNet] eq "NULL" || [$reset getNet] eq "NULL"} {
        continue
    }
    set tied 0
    foreach pin [[$reset getNet] getITerms] {
        if {[$pin isOutputSignal] && [regexp {^sg13g2_tie} [[[$pin getInst] getMaster] getName]]} {
            set tied 1
        }
    }
    if {!$tied} {
        dict incr reset_counts [list [spare_clock_port [$clock getNet]] [[$reset getNet] getName]]
    }
}
set spare_resets [dict create]
dict for {key count} $reset_counts {
    lassign $key port net
    if {![dict exists $spare_resets $port] || $count > [lindex [dict get $spare_resets $port] 1]} {
        dict set spare_resets $port [list $net $count]
    }
}
dict for {port entry} $spare_resets {
    puts "spare: flops on $port take the reset [lindex $entry 0], as $port's [lindex $entry 1] registers do"
}
set scan_enable_net [[$spare_block findBTerm $scan_enable_port] getNet]

# Return the point for a spare flop: beside the register nearest the group's point
# that its clock port drives directly, where one stands within the flop reach less 20 um
# The tree builder gives a lone sink a leaf of its own or a long wire, so the
# flop goes where free-running registers already are.
proc spare_flop_point {port_net x y} {
    set best {}
    set best_distance [expr {($::spare_flop_reach - 20) * $::spare_dbu}]
    foreach pin [$port_net getITerms] {
        set inst [$pin getInst]
        if {[[$pin getMTerm] getName] ne "CLK" || [$inst findITerm GCLK] ne "NULL" || [string match spare_* [$inst getName]]} {
            continue
        }
        lassign [$inst getLocation] flop_x flop_y
        set distance [expr {abs($flop_x - $x) + abs($flop_y - $y)}]
        if {$distance < $best_distance} {
            set best_distance $distance
            set best [list $flop_x $flop_y]
        }
    }
    if {$best eq ""} {
        return [list $x $y]
    }
    return $best
}

# Add the groups
set spare_added {}
set spare_kept {}
set spare_tie_nets {}
set spare_tie_count 0
set group_reach [expr {int(70 * $spare_dbu)}]
foreach group $spare_groups {
    lassign $group name x_um y_um mix clock flop_count
    set x [expr {int($x_um * $spare_dbu)}]
    set y [expr {int($y_um * $spare_dbu)}]
    set gates {}
    set index [dict create]
    foreach {kind cell count} [dict get $spare_mixes $mix] {
        for {set i 1} {$i <= $count} {incr i} {
            dict incr index $kind
            lappend gates [odb::dbInst_create $spare_block [$spare_db findMaster sg13g2_$cell] spare_${name}_${kind}_[dict get $index $kind]]
        }
    }

    # take the gates in pairs around their ties, widest first
    set order [lsort -decreasing -command {apply {{a b} {
        expr {[[$a getMaster] getWidth] - [[$b getMaster] getWidth]}
    }}} $gates]
    set clusters {}
    set members {}
    foreach inst $order {
        set count [llength [spare_inputs $inst]]
        foreach member $members {
            incr count [llength [spare_inputs $member]]
        }
        if {[llength $members] == 2 || ([llength $members] > 0 && $count > $spare_tie_fanout)} {
            lappend clusters $members
            set members {}
        }
        lappend members $inst
    }
    if {[llength $members] > 0} {
        lappend clusters $members
    }

    # add the flops, each with its own tie after those of the gates
    set flops {}
    set port_net [[$spare_block findBTerm $clock] getNet]
    set reset_net [$spare_block findNet [lindex [dict get $spare_resets $clock] 0]]
    for {set i 1} {$i <= $flop_count} {incr i} {
        set flop [odb::dbInst_create $spare_block [$spare_db findMaster sg13g2_$spare_flop_cell] spare_${name}_flop_$i]
        [$flop findITerm CLK] connect $port_net
        [$flop findITerm SCE] connect $scan_enable_net
        [$flop findITerm RESET_B] connect $reset_net
        lappend flops $flop
        lappend clusters [list $flop]
    }

    # tie each cluster and place it nearest the planned point
    set ties 0
    set cells $gates
    foreach members $clusters {
        incr ties
        set tie [odb::dbInst_create $spare_block [$spare_db findMaster sg13g2_$spare_tie_cell] spare_${name}_${spare_tie_cell}_$ties]
        set net [odb::dbNet_create $spare_block spare_${name}_tie_$ties]
        foreach iterm [$tie getITerms] {
            if {[$iterm isOutputSignal]} {
                $iterm connect $net
            }
        }
        set target [list $x $y]
        if {[lsearch -exact $flops [lindex $members 0]] >= 0} {
            [[lindex $members 0] findITerm D] connect $net
            set target [spare_flop_point $port_net $x $y]
        } else {
            foreach member $members {
                foreach iterm [spare_inputs $member] {
                    $iterm connect $net
                }
            }
        }
        lappend spare_tie_nets $net
        spare_place [linsert $members 1 $tie] {*}$target $group_reach
        lappend cells $tie
    }
    lappend spare_kept {*}$cells
    lappend cells {*}$flops
    incr spare_tie_count $ties

    # report the group
    set x0 1e12; set y0 1e12; set x1 -1e12; set y1 -1e12
    foreach inst $cells {
        set box [$inst getBBox]
        set x0 [expr {min($x0, [$box xMin])}]; set y0 [expr {min($y0, [$box yMin])}]
        set x1 [expr {max($x1, [$box xMax])}]; set y1 [expr {max($y1, [$box yMax])}]
    }
    puts [format "spare: group %s, %d cells (%d flops, %d ties) in %.1f %.1f %.1f %.1f" $name [llength $cells] \
        [llength $flops] $ties [expr {$x0 / $spare_dbu}] [expr {$y0 / $spare_dbu}] [expr {$x1 / $spare_dbu}] [expr {$y1 / $spare_dbu}]]
    lappend spare_added {*}$cells
}

# Connect the supplies of the new cells, then keep the gates, ties and tie nets from repair
# The flops stay free, since the tree builder must connect their clock pins.
global_connect
foreach inst $spare_kept {
    $inst setDoNotTouch 1
}
foreach net $spare_tie_nets {
    $net setDoNotTouch 1
}

# Write the places, so that later stages can be compared with them
set area 0.0
set places [open $results/spare_places.tsv w]
puts $places "instance\tmaster\tx_um\ty_um\torient"
foreach inst $spare_added {
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $spare_dbu / $spare_dbu}]
    lassign [$inst getLocation] x y
    puts $places [format "%s\t%s\t%.3f\t%.3f\t%s" [$inst getName] [$master getName] [expr {$x / double($spare_dbu)}] \
        [expr {$y / double($spare_dbu)}] [$inst getOrient]]
}
close $places
puts [format "spare: %d cells added (%d ties), %.1f um2, fixed as FIRM at their planned points" \
    [llength $spare_added] $spare_tie_count $area]
