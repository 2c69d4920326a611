# Floorplan and scan check

source [file join [file dirname [info script]] .. flow load.tcl]
source [file join [file dirname [info script]] .. flow macro_plan.tcl]
read_def $::env(CHECKED_DEF)
puts "check floorplan: $::env(CHECKED_DEF)"

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0

proc result {item passed detail} {
    global failures
    if {$passed} {
        puts "check floorplan: pass  $item: $detail"
    } else {
        puts "check floorplan: FAIL  $item: $detail"
        incr failures
    }
}

proc microns {value} {
    return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc overlap {a b} {
    return [expr {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]}]
}

set core [$block getCoreArea]
set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend srams $inst
    }
}

# Measure the area of the core less the SRAMs and their halos
set halo [expr {round($macro_halo * $dbu)}]
set cuts {}
foreach inst $srams {
    set box [$inst getBBox]
    lappend cuts [list [expr {max([$core xMin], [$box xMin] - $halo)}] [expr {max([$core yMin], [$box yMin] - $halo)}] \
                       [expr {min([$core xMax], [$box xMax] + $halo)}] [expr {min([$core yMax], [$box yMax] + $halo)}]]
}
set xs {}
foreach cut $cuts {
    lappend xs [lindex $cut 0] [lindex $cut 2]
}
set xs [lsort -integer -unique $xs]
set blocked 0.0
foreach left [lrange $xs 0 end-1] right [lrange $xs 1 end] {
    set spans {}
    foreach cut $cuts {
        if {[lindex $cut 0] <= $left && [lindex $cut 2] >= $right} {
            lappend spans [list [lindex $cut 1] [lindex $cut 3]]
        }
    }
    set top -1
    foreach span [lsort -integer -index 0 $spans] {
        lassign $span bottom upper
        if {$upper > $top} {
            set blocked [expr {$blocked + double($upper - max($bottom, $top)) * ($right - $left)}]
            set top $upper
        }
    }
}
set placeable [expr {[microns [microns [expr {double([$core dx]) * [$core dy] - $blocked}]]]}]

# Sum the standard-cell area of a DEF's components, without fill
proc cell_area {def_file} {
    set db [ord::get_db]
    set area 0.0
    set inside 0
    set file [open $def_file]
    while {[gets $file line] >= 0} {
        if {[string match "COMPONENTS *" $line]} {
            set inside 1
        } elseif {[string match "END COMPONENTS*" $line]} {
            break
        } elseif {$inside && [regexp {^\s*-\s+\S+\s+(\S+)} $line -> name]} {
            set master [$db findMaster $name]
            if {![$master isBlock] && [$master getType] ni {CORE_SPACER CORE_WELLTAP}} {
                set area [expr {$area + [microns [microns [expr {double([$master getWidth]) * [$master getHeight]}]]]}]
            }
        }
    }
    close $file
    return $area
}

# Check the outline and the utilization by the plan's definition
# Where the settings fix the core width, the height follows from the starting
# utilization alone, so the width is checked in place of the ratio.
set ratio [expr {double([$core dy]) / [$core dx]}]
if {[info exists fixed_core_width] && $fixed_core_width ne {}} {
    result outline [expr {abs([microns [$core dx]] - $fixed_core_width) < 0.01}] \
        [format "core %.2f x %.2f um, height over width %.3f, width fixed at %.2f um" [microns [$core dx]] [microns [$core dy]] \
            $ratio $fixed_core_width]
} else {
    result outline [expr {abs($ratio - $aspect_ratio) < 0.01}] \
        [format "core %.2f x %.2f um, height over width %.3f" [microns [$core dx]] [microns [$core dy]] $ratio]
}
set start [expr {[cell_area $::env(FLOORPLAN_DEF)] / $placeable}]
result start_utilization [expr {abs($start - $start_utilization) <= 0.005}] \
    [format "%.2f %% of %.0f um2 at the floorplan, target %.0f %%" [expr {100 * $start}] $placeable [expr {100 * $start_utilization}]]
puts [format "check floorplan: utilization %.2f %% in the checked layout" [expr {100 * [cell_area $::env(CHECKED_DEF)] / $placeable}]]

# Check every SRAM is fixed on the manufacturing grid inside the core
set grid [[ord::get_db_tech] getManufacturingGrid]
foreach inst $srams {
    set box [$inst getBBox]
    set on_grid [expr {[$box xMin] % $grid == 0 && [$box yMin] % $grid == 0}]
    set inside [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] && [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}]
    result "placed [$inst getName]" [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER} && $on_grid && $inside}] \
        "[$inst getPlacementStatus] [$inst getOrient] at ([microns [$box xMin]] [microns [$box yMin]])"
}
result "SRAM count" [expr {[llength $srams] == 6}] "[llength $srams] SRAMs"

# Return the mean height of an instance's signal pins as placed
proc pin_height {inst} {
    set sum 0.0
    set count 0
    foreach pin [$inst getITerms] {
        if {[$pin getSigType] eq "SIGNAL"} {
            set box [$pin getBBox]
            set sum [expr {$sum + ([$box yMin] + [$box yMax]) / 2.0}]
            incr count
        }
    }
    return [expr {$sum / $count}]
}

# Check each stack: both SRAMs face each other across their channel, on the edge of the plan
foreach {upper_pattern lower_pattern channel edge} [list \
        {u_imem_bank0[./]} {u_imem_bank1[./]} $instruction_channel north \
        {u_dmem_bank1[./]} {u_dmem_bank0[./]} $data_channel south \
        {u_mic_buffer[./]} {u_rcv_buffer[./]} $audio_channel west] {
    set upper [sram $upper_pattern]
    set lower [sram $lower_pattern]
    set high [$upper getBBox]
    set low [$lower getBBox]
    set facing [expr {[pin_height $upper] < ([$high yMin] + [$high yMax]) / 2.0 && [pin_height $lower] > ([$low yMin] + [$low yMax]) / 2.0}]
    result "orientation $edge stack" $facing \
        "upper [$upper getOrient], lower [$lower getOrient], signal pins [expr {$facing ? "face" : "do not face"}] the channel"
    set gap [microns [expr {[$high yMin] - [$low yMax]}]]
    result "channel $edge stack" [expr {abs($gap - $channel) < 0.01 && [$high xMin] == [$low xMin]}] \
        [format "%.2f um, planned %.2f um" $gap $channel]
    set middle [microns [expr {([$low xMin] + [$low xMax] - [$core xMin] - [$core xMax]) / 2.0}]]
    switch $edge {
        north {set at_edge [expr {[$core yMax] - [$high yMax] < 4 * $dbu && abs($middle) < 1.0}]}
        south {set at_edge [expr {[$low yMin] == [$core yMin] && abs($middle) < 1.0}]}
        west {set at_edge [expr {abs([microns [expr {[$low xMin] - [$core xMin]}]] - $audio_corridor) < 0.01}]}
    }
    result "edge $edge stack" $at_edge [format "centre %.2f um from the core's, %.2f um from its west edge" $middle \
        [microns [expr {[$low xMin] - [$core xMin]}]]]
}

# Check the halos: a hard blockage over each, and no cell inside
set hard 0
set soft 0
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} {
        set box [$blockage getBBox]
        incr soft
        result "channel mouth blockage" [expr {abs([microns [$box getDX]] - $mouth_blockage_depth) < 0.01}] \
            [format "%.2f x %.2f um at (%.2f %.2f)" [microns [$box getDX]] [microns [$box getDY]] [microns [$box xMin]] [microns [$box yMin]]]
    } else {
        incr hard
    }
}
result "channel mouths" [expr {$soft == 6}] "$soft soft blockages, two for each stack"
foreach inst $srams {
    set box [$inst getBBox]
    set keep_out [odb::Rect x [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    set covered 0
    foreach blockage [$block getBlockages] {
        set area [$blockage getBBox]
        if {![$blockage isSoft] && [$area xMin] <= max([$core xMin], [$keep_out xMin]) && [$area yMin] <= max([$core yMin], [$keep_out yMin])
            && [$area xMax] >= min([$core xMax], [$keep_out xMax]) && [$area yMax] >= min([$core yMax], [$keep_out yMax])} {
            set covered 1
        }
    }
    set intruders 0
    foreach cell [$block getInsts] {
        if {![[$cell getMaster] isBlock] && [overlap [$cell getBBox] $keep_out]} {
            incr intruders
        }
    }
    result "halo [$inst getName]" [expr {$covered && $intruders == 0}] "blockage [expr {$covered ? "present" : "missing"}], $intruders cells inside"
}

# Check every port's edge and layer
set die [$block getDieArea]
set misplaced {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ne "SIGNAL"} {
        continue
    }
    set name [$bterm getName]
    set box [$bterm getBBox]
    set layer [[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer]
    set edge none
    foreach {side patterns layer_name test} [list \
            west [concat $audio_ports $core_control_ports] $pin_layer_horizontal {[$box xMin] == [$die xMin]} \
            east $bus_ports $pin_layer_horizontal {[$box xMax] == [$die xMax]} \
            south $test_ports $pin_layer_vertical {[$box yMin] == [$die yMin]}] {
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                set edge $side
                set wanted $layer_name
                set on_edge [expr $test]
            }
        }
    }
    if {$edge eq "none" || !$on_edge || [$layer getName] ne $wanted} {
        lappend misplaced "$name ([$layer getName])"
    }
}
result "port edges and layers" [expr {[llength $misplaced] == 0}] \
    "[llength [$block getBTerms]] ports, misplaced: [lrange $misplaced 0 9]"

# Check the supply pins and grid layers
set grid_layers {}
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        continue
    }
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia]} {
                continue
            }
            dict incr grid_layers [[$wire getTechLayer] getName]
        }
    }
}
set grid_layer_names [lsort [dict keys $grid_layers]]
result "grid layers" [expr {$grid_layer_names eq [lsort {Metal1 Metal5 TopMetal1}]}] "shapes on $grid_layer_names"
set supply_layers {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                lappend supply_layers [[$box getTechLayer] getName]
            }
        }
    }
}
result "supply pins" [expr {[lsort -unique $supply_layers] eq "TopMetal1"}] "[llength $supply_layers] pins on [lsort -unique $supply_layers]"
set high_wires 0
set inside 0
set file [open $::env(CHECKED_DEF)]
while {[gets $file line] >= 0} {
    if {[string match "NETS *" $line]} {
        set inside 1
    } elseif {[string match "END NETS*" $line]} {
        break
    } elseif {$inside && [regexp {(ROUTED|NEW) TopMetal} $line]} {
        incr high_wires
    }
}
close $file
result "signal layers" [expr {[lindex [split $signal_layers -] end] eq "Metal5" && $high_wires == 0}] \
    "routing $signal_layers, $high_wires signal wires above Metal5"

# Return the clock port behind a clock net, through buffers, inverters and clock gates
proc clock_port {net} {
    global clock_of_net
    if {[info exists clock_of_net($net)]} {
        return $clock_of_net($net)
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
                set port [clock_port [$input getNet]]
            }
        }
    }
    set clock_of_net($net) $port
    return $port
}

# Return the output net of a buffer or inverter, or nothing for other cells
proc repeater_output {inst} {
    if {![regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName]]} {
        return ""
    }
    foreach pin [$inst getITerms] {
        if {[$pin isOutputSignal]} {
            return [$pin getNet]
        }
    }
    return ""
}

# Return the scan inputs and output ports that a net reaches, through buffers and inverters
proc scan_loads {net} {
    set loads {}
    foreach bterm [$net getBTerms] {
        if {[string match "$::scan_out_port*" [$bterm getName]]} {
            lappend loads [$bterm getName]
        }
    }
    foreach pin [$net getITerms] {
        set inst [$pin getInst]
        if {[[$pin getMTerm] getName] eq "SCD"} {
            lappend loads $inst
        } elseif {[$pin isInputSignal] && [repeater_output $inst] ne ""} {
            lappend loads {*}[scan_loads [repeater_output $inst]]
        }
    }
    return $loads
}

# Return whether a pin is on a net driven by a tie cell
proc tied {pin} {
    if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
        return 0
    }
    foreach driver [[$pin getNet] getITerms] {
        if {[$driver isOutputSignal] && [[[$driver getInst] getMaster] getName] in {sg13g2_tielo sg13g2_tiehi}} {
            return 1
        }
    }
    return 0
}

# Read the used spares, their chains and the synchronizer first stages of a metal-only change
# Used spares keep their spare names, so the first stages are taken from the table
# as well as from the name pattern.
set used_spares {}
set used_chains {}
set first_stages {}
if {[info exists ::env(USED_SPARES)] && $::env(USED_SPARES) ne ""} {
    set file [open $::env(USED_SPARES)]
    set number 0
    while {[gets $file line] >= 0} {
        incr number
        set words [regexp -all -inline {\S+} [lindex [split $line #] 0]]
        switch -- [lindex $words 0] {
            use {
                lappend used_spares [lindex $words 1]
            }
            sync {
                if {[lindex $words 2] eq "1"} {
                    lappend first_stages [lindex $words 1]
                }
            }
            chain {
                dict set used_chains [lindex $words 1] [lindex $words 2]
            }
            join - "" {}
            default {
                puts "check floorplan: FAIL, cannot read $::env(USED_SPARES) line $number: $line"
                exit 1
            }
        }
    }
    close $file
    set absent {}
    foreach name $used_spares {
        if {[$block findInst $name] eq "NULL"} {
            lappend absent $name
        }
    }
    result "used spares" [expr {[llength $used_spares] > 0 && [llength $absent] == 0}] \
        "[llength $used_spares] in $::env(USED_SPARES), synchronizer first stages $first_stages, missing: $absent"
}

# Count the scan flops, less the spare flops held out of scan
# The specification's scan rule leaves out a spare_* cell only when both its SCD
# and its SCE are on tie nets, so a spare flop with either pin elsewhere still counts.
# A used spare flop is a logic flop and always counts. Spares designed in by the
# flow are chained from the start, so each of their flops counts too.
set designed [expr {[info exists ::env(DESIGNED_SPARES)] && $::env(DESIGNED_SPARES) ne ""}]
set scan_flops 0
set spare_flops 0
set used_flops {}
set designed_flops {}
foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] eq "NULL"} {
        continue
    }
    if {[$inst getName] in $used_spares} {
        lappend used_flops [$inst getName]
        incr scan_flops
    } elseif {$designed && [string match spare_* [$inst getName]]} {
        lappend designed_flops [$inst getName]
        incr scan_flops
    } elseif {[string match spare_* [$inst getName]] && [tied [$inst findITerm SCD]] && [tied [$inst findITerm SCE]]} {
        incr spare_flops
    } else {
        incr scan_flops
    }
}
if {$designed} {
    puts "check floorplan: [llength $designed_flops] designed-in spare flops counted as logic flops"
} else {
    puts "check floorplan: $spare_flops spare flops with tied SCD and SCE left out of the scan counts"
}
if {[llength $used_spares] > 0} {
    puts "check floorplan: [llength $used_flops] used spare flops counted as logic flops: $used_flops"
}

# Bound on the distance of a 1.4 chain's first and last flop from their ports, in um
# Derived in the specification's scan section from the floorplan: a core chain's
# ends lie beside the lower data bank, west of the data stack, where every point
# is within 350 um of every core scan port; the bus-domain flops stand north of
# the data stack, and the nearest of them to the bus chain's ports lies about
# 550 um up: that chain is given the same 350 um from the top edge of the data
# stack (465 um), 815 um.
set core_end_bound 350.0
set fabric_end_bound 815.0

# Take the bounds of another outline from CHAIN_END_BOUNDS, core chains first, in um
if {[info exists ::env(CHAIN_END_BOUNDS)] && $::env(CHAIN_END_BOUNDS) ne ""} {
    if {[llength $::env(CHAIN_END_BOUNDS)] != 2 || ![string is double -strict [lindex $::env(CHAIN_END_BOUNDS) 0]]
        || ![string is double -strict [lindex $::env(CHAIN_END_BOUNDS) 1]]} {
        puts "check floorplan: FAIL, cannot read CHAIN_END_BOUNDS \"$::env(CHAIN_END_BOUNDS)\""
        exit 1
    }
    lassign $::env(CHAIN_END_BOUNDS) core_end_bound fabric_end_bound
    puts "check floorplan: chain end bounds $core_end_bound um for core chains, $fabric_end_bound um for chain $core_chain_count"
}

# Return the Manhattan distance in um from the centre of a flop to a port's pin
proc port_distance {inst port} {
    lassign [[[ord::get_db_block] findBTerm $port] getFirstPinLocation] found port_x port_y
    if {!$found} {
        return -1
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
    return [microns [expr {abs($x - $port_x) + abs($y - $port_y)}]]
}

# Check that a chain starts and ends near its ports (release 1.4 only)
proc chain_ends {chain first last complete} {
    set bound [expr {$chain < $::core_chain_count ? $::core_end_bound : $::fabric_end_bound}]
    if {!$complete || $first eq "" || $last eq ""} {
        result "chain $chain ends" 0 "chain incomplete, its ends cannot be judged"
        return
    }
    set in_distance [port_distance $first $::scan_in_port\[$chain\]]
    set out_distance [port_distance $last $::scan_out_port\[$chain\]]
    set passed [expr {$in_distance >= 0 && $out_distance >= 0 && $in_distance <= $bound && $out_distance <= $bound}]
    result "chain $chain ends" $passed [format "first flop %s %.1f um from %s, last flop %s %.1f um from %s, bound %.0f um" \
        [$first getName] $in_distance $::scan_in_port\[$chain\] [$last getName] $out_distance $::scan_out_port\[$chain\] $bound]
}

# Trace every chain from its scan input to its scan output
set chained 0
set lengths {}
set clock_lengths [dict create]
for {set chain 0} {$chain <= $core_chain_count} {incr chain} {
    set expected_clock [expr {$chain < $core_chain_count ? "core_clk" : "fabric_clk"}]
    set loads [scan_loads [[$block findBTerm $scan_in_port\[$chain\]] getNet]]
    set length 0
    set clocks {}
    set last ""
    set first ""
    while {[llength $loads] == 1 && [lindex $loads 0] ne "$scan_out_port\[$chain\]"} {
        set last [lindex $loads 0]
        if {[string match "scan_out*" $last]} {
            break
        }
        if {$first eq ""} {
            set first $last
        }
        incr length
        set chain_of([$last getName]) $chain
        lappend clocks [clock_port [[$last findITerm CLK] getNet]]
        set loads [scan_loads [[$last findITerm Q] getNet]]
    }
    set complete [expr {[llength $loads] == 1 && [lindex $loads 0] eq "$scan_out_port\[$chain\]"}]
    set clocks [lsort -unique $clocks]
    set last_name [expr {$last eq "" ? "none" : [$last getName]}]
    set clean_end [expr {![regexp $synchronizer_first_stage $last_name] && $last_name ni $first_stages}]
    result "chain $chain" [expr {$complete && $clocks eq $expected_clock && $clean_end}] \
        "$length flops on [join $clocks ,], [expr {$complete ? "reaches" : "does not reach"}] $scan_out_port\[$chain\], ends on $last_name"
    incr chained $length
    if {$chain < $core_chain_count} {
        lappend lengths $length
    }
    dict lappend clock_lengths $expected_clock $length
    if {$designed} {
        chain_ends $chain $first $last $complete
    }
}
result "chain coverage" [expr {$chained == $scan_flops}] "$chained of $scan_flops scan flops in chains"

# Check every designed-in spare flop on a chain
if {$designed} {
    set off_chain {}
    foreach name $designed_flops {
        if {![info exists chain_of($name)]} {
            lappend off_chain $name
        }
    }
    result "designed spare flops on chains" [expr {[llength $designed_flops] > 0 && [llength $off_chain] == 0}] \
        "[llength $designed_flops] spare flops, off every chain: $off_chain"
}

# Check every used spare flop on the chain that the table gives
if {[llength $used_spares] > 0} {
    set misplaced {}
    foreach name $used_flops {
        set found [expr {[info exists chain_of($name)] ? $chain_of($name) : "none"}]
        set listed [expr {[dict exists $used_chains $name] ? [dict get $used_chains $name] : "none"}]
        # A flop marked auto may take any core chain
        if {$found eq "none" || ($listed eq "auto" ? $found >= $core_chain_count : $found ne $listed)} {
            lappend misplaced "$name on chain $found, table $listed"
        }
    }
    result "used flops on their chains" [expr {[llength $used_flops] > 0 && [llength $misplaced] == 0}] \
        "[llength $used_flops] used spare flops, misplaced: [join $misplaced {; }]"
}
set lengths [lsort -integer $lengths]
if {$designed} {
    dict for {clock clock_chains} $clock_lengths {
        set clock_chains [lsort -integer $clock_chains]
        result "chain balance $clock" [expr {[lindex $clock_chains end] - [lindex $clock_chains 0] <= 1}] \
            "shortest [lindex $clock_chains 0] and longest [lindex $clock_chains end] flops in [llength $clock_chains] chains"
    }
} else {
    result "chain balance" [expr {[lindex $lengths end] - [lindex $lengths 0] <= 1}] "core chains of [lindex $lengths 0] to [lindex $lengths end] flops"
}

# Check the scan enable tree and the clock gates' test enable
set enable_sinks 0
set widest 0
set pending [list [[$block findBTerm $scan_enable_port] getNet]]
while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set loads 0
    foreach pin [$net getITerms] {
        if {![$pin isInputSignal]} {
            continue
        }
        incr loads
        set inst [$pin getInst]
        if {[[$pin getMTerm] getName] eq "SCE" && [$inst findITerm SCD] ne "NULL"} {
            incr enable_sinks
        } elseif {[repeater_output $inst] ne ""} {
            lappend pending [repeater_output $inst]
        }
    }
    set widest [expr {max($widest, $loads)}]
}
result "scan enable tree" [expr {$enable_sinks == $scan_flops && $widest <= 8}] \
    "$enable_sinks of $scan_flops scan enables reached, largest fanout $widest"
set gates 0
set tied 0
foreach inst [$block getInsts] {
    if {[$inst findITerm GCLK] ne "NULL"} {
        incr gates
        set net [[$inst findITerm SCE] getNet]
        foreach pin [$net getITerms] {
            if {[$pin isOutputSignal] && [string match *tie* [[[$pin getInst] getMaster] getName]]} {
                incr tied
            }
        }
    }
}
result "clock gate test enables" [expr {$tied == 0}] "$gates clock gates, $tied with a tied test enable"

puts "check floorplan: [expr {$failures ? "FAILED, $failures items" : "passed"}]"
exit [expr {$failures ? 1 : 0}]
