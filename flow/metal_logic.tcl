# Stream-fault interrupt: spare cells rewired on the routed database

source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] corners.tcl]
read_db $::env(METAL_START_DB)
set ::clock_tree_built 1
source [file join [file dirname [info script]] timing.tcl]
source [file join [file dirname [info script]] corner_wires.tcl]
set_propagated_clock [all_clocks]
set metal_out $::env(METAL_RESULTS)
source $::env(METAL_MATCHES)
set block [ord::get_db_block]
read_spef $::env(METAL_START_SPEF)

proc db_name {name} {
    return [string map {[ \\[ ] \\]} $name]
}

proc named_net {name} {
    foreach candidate [list $name [db_name $name]] {
        set net [$::block findNet $candidate]
        if {$net ne "NULL"} {
            return $net
        }
    }
    error "metal: no net $name"
}

proc named_inst {name} {
    foreach candidate [list $name [db_name $name]] {
        set inst [$::block findInst $candidate]
        if {$inst ne "NULL"} {
            return $inst
        }
    }
    error "metal: no instance $name"
}

proc inst_point {inst} {
    set box [$inst getBBox]
    return [list [$box xMin] [$box yMin]]
}

proc distance {first second} {
    return [expr {abs([lindex $first 0] - [lindex $second 0]) + abs([lindex $first 1] - [lindex $second 1])}]
}

proc sink_count {net} {
    set count 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr count
        }
    }
    return $count
}

proc driver_point {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [inst_point [$iterm getInst]]
        }
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        return [list [$box xMin] [$box yMin]]
    }
    error "metal: net [$net getName] has no driver"
}

# Note every net's pins before the change
proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] {
        lappend pins "port/[$bterm getName]"
    }
    return [lsort $pins]
}

set pins_before [dict create]
foreach net [$block getNets] {
    dict set pins_before [$net getName] [net_pins $net]
}

# Follow a net up through buffers and inverters to its source
proc tree_source {net} {
    while {1} {
        if {[llength [$net getBTerms]] > 0} {
            return "port:[[lindex [$net getBTerms] 0] getName]"
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return "none"
        }
        if {![regexp {^sg13g2_(buf|dlygate|inv)} [[$driver getMaster] getName]]} {
            return "cell:[$driver getName]"
        }
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal]} {
                set net [$iterm getNet]
            }
        }
    }
}

# Take the nearest leaf of a tree that has room for one more sink
proc tree_leaf {pin source location} {
    set best ""
    set best_distance 1e30
    foreach inst [$::block getInsts] {
        if {[string match spare_* [$inst getName]]} {
            continue
        }
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || [sink_count $net] >= 8} {
            continue
        }
        set gap [distance [inst_point $inst] $location]
        if {$gap < $best_distance && [tree_source $net] eq $source} {
            set best $net
            set best_distance $gap
        }
    }
    if {$best eq ""} {
        error "metal: no $pin leaf of $source with room"
    }
    puts [format "metal: %s from %s (%d sinks), %.0f um away" $pin [$best getName] [sink_count $best] [expr {$best_distance / 1000.0}]]
    return $best
}

# Take the proved copy of a signal nearest to a point, in the polarity asked for
proc matched_net {label polarity location {copy ""}} {
    set best ""
    set best_distance 1e30
    foreach candidate $::eco_net($label) {
        lassign $candidate name sense
        set net [named_net $name]
        if {$sense ne $polarity || [sink_count $net] >= 8 || $copy ne "" && $net ne [named_net $copy]} {
            continue
        }
        set gap [distance [driver_point $net] $location]
        if {$gap < $best_distance} {
            set best $net
            set best_distance $gap
        }
    }
    if {$best eq ""} {
        error "metal: no proved copy $copy of $label in polarity $polarity below the fanout limit"
    }
    puts [format "metal: %s (%s) from %s, %.0f um away" $label $polarity [$best getName] [expr {$best_distance / 1000.0}]]
    return $best
}

proc new_net {word} {
    set net [$::block findNet metal_net_$word]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block metal_net_$word]
    }
    return $net
}

# Sources of the trees that the used flops join
set reference_flop [named_inst {u_regs.stream_status_q[0]$_DFF_PP0_}]
set core_reset_source [tree_source [[$reference_flop findITerm RESET_B] getNet]]
set scan_enable_source port:scan_en
puts "metal: core reset from $core_reset_source"

# Read the used-spare table
set table [open $::env(METAL_SPARES)]
set uses {}
set joins {}
set chains {}
foreach line [split [read $table] \n] {
    set words [regexp -all -inline {\S+} [lindex [split $line #] 0]]
    switch -- [lindex $words 0] {
        use { lappend uses [lrange $words 1 end] }
        join { lappend joins [lrange $words 1 end] }
        chain { lappend chains [lrange $words 1 end] }
        sync - "" {}
        default { error "metal: unknown table line: $line" }
    }
}
close $table
puts "metal: [llength $uses] spare cells, [llength $joins] moved pins, [llength $chains] chained flops"

# Record where each signal of the table went
set resolved [open $metal_out/metal_nets.tsv w]
puts $resolved "# instance\tpin\tsignal\tnet (written by flow/metal_logic.tcl)"

proc move_pin {iterm net} {
    if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
    }
    $iterm connect $net
}

# Rewire the used spare cells
set used_flops {}
foreach entry $uses {
    set inst [named_inst [lindex $entry 0]]
    set location [inst_point $inst]
    set group [lindex [split [$inst getName] _] 1]
    foreach assignment [lrange $entry 2 end] {
        lassign [split $assignment =] pin signal
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} {
            error "metal: [$inst getName] has no pin $pin"
        }
        set current [$iterm getNet]
        switch -glob -- $signal {
            tie {
                if {$current eq "NULL" || ![string match spare_${group}_tie* [$current getName]]} {
                    error "metal: [$inst getName]/$pin is not on a tie of $group"
                }
                continue
            }
            open {
                continue
            }
            @clock {
                set source [tree_source $current]
                if {![string match port:*_clk $source]} {
                    error "metal: [$inst getName]/$pin is not on a clock leaf"
                }
                set net $current
            }
            @core_reset {
                set net [tree_leaf RESET_B $core_reset_source $location]
            }
            @scan_enable {
                set net [tree_leaf SCE $scan_enable_source $location]
            }
            @scan_in {
                continue
            }
            match:* {
                lassign [split $signal :] kind label polarity copy
                set net [matched_net $label $polarity $location $copy]
            }
            net:* {
                set net [named_net [string range $signal 4 end]]
            }
            default {
                set net [new_net $signal]
            }
        }
        move_pin $iterm $net
        puts $resolved "[$inst getName]\t$pin\t$signal\t[$net getName]"
    }
    if {[[$inst getMaster] isSequential]} {
        lappend used_flops $inst
    }
}

# Take the tie of a group with the most room, nearest to a point
proc group_tie {group location} {
    set best ""
    set best_cost 1e30
    foreach net [$::block getNets] {
        if {![string match spare_${group}_tie_* [$net getName]] || [sink_count $net] >= 8} {
            continue
        }
        set cost [expr {[distance [driver_point $net] $location] + 1000 * [sink_count $net]}]
        if {$cost < $best_cost} {
            set best $net
            set best_cost $cost
        }
    }
    if {$best eq ""} {
        error "metal: no tie of $group with room"
    }
    return $best
}

# Move the existing pins onto the new nets or a tie
foreach entry $joins {
    lassign $entry name pin word
    set inst [named_inst $name]
    set iterm [$inst findITerm $pin]
    if {[string match tie:* $word]} {
        set net [group_tie [string range $word 4 end] [inst_point $inst]]
    } else {
        set net [new_net $word]
    }
    puts "metal: [$inst getName]/$pin moved from [[$iterm getNet] getName] to [$net getName]"
    move_pin $iterm $net
    puts $resolved "[$inst getName]\t$pin\t$word\t[$net getName]"
}

# Trace each chain from its scan input
# Repair has put buffers and inverter pairs between some flops, so the next
# scan input is found through them with an even count of inversions.
proc scan_next {start} {
    set queue [list [list $start 0]]
    set seen [list $start]
    while {[llength $queue] > 0} {
        lassign [lindex $queue 0] net inverted
        set queue [lrange $queue 1 end]
        if {!$inverted} {
            foreach iterm [$net getITerms] {
                if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SCD"} {
                    return [list flop $iterm]
                }
            }
            foreach bterm [$net getBTerms] {
                if {[string match $::scan_out_port* [$bterm getName]]} {
                    return [list port $bterm]
                }
            }
        }
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {![$iterm isInputSignal] || ![regexp {^sg13g2_(buf|dlygate|inv)} $master]} {
                continue
            }
            set flip [string match sg13g2_inv* $master]
            foreach other [$inst getITerms] {
                set driven [$other getNet]
                if {[$other isOutputSignal] && [lsearch -exact $seen $driven] < 0} {
                    lappend seen $driven
                    lappend queue [list $driven [expr {$inverted ^ $flip}]]
                }
            }
        }
    }
    error "metal: scan chain ends on [$start getName]"
}

proc port_net {port} {
    set net [[$::block findBTerm $port] getNet]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} {
            foreach other [$inst getITerms] {
                if {[$other isOutputSignal]} {
                    return [$other getNet]
                }
            }
        }
    }
    return $net
}

proc scan_chain {index} {
    set net [port_net "$::scan_in_port\[$index\]"]
    set flops {}
    while {1} {
        lassign [scan_next $net] kind term
        if {$kind eq "port"} {
            return $flops
        }
        set inst [$term getInst]
        lappend flops $inst
        set net [[$inst findITerm Q] getNet]
    }
}

# Nearest flop of a chain after which a new flop can go
# The new flop's scan input lengthens the earlier flop's output net, so a flop
# whose output has less than a nanosecond of slack on the 1.2 extraction is
# passed over.
proc q_slack {flop} {
    set name "[$flop getName]/Q"
    if {![dict exists $::q_slacks $name]} {
        set paths [find_timing_paths -through [get_pins $name] -path_delay max]
        set slack [expr {[llength $paths] == 0 ? 1e30 : [get_property [lindex $paths 0] slack]}]
        dict set ::q_slacks $name $slack
    }
    return [dict get $::q_slacks $name]
}
set q_slacks [dict create]

proc chain_slot {flops location} {
    set candidates {}
    foreach flop $flops {
        if {[lindex [scan_next [[$flop findITerm Q] getNet]] 0] ne "flop"} {
            continue
        }
        lappend candidates [list $flop [distance [inst_point $flop] $location]]
    }
    foreach candidate [lsort -real -index 1 $candidates] {
        lassign $candidate flop gap
        if {[q_slack $flop] >= 1.0} {
            return [list $flop $gap]
        }
    }
    error "metal: no flop with slack in the chain"
}

set chain_count [expr {$core_chain_count + 1}]
set chain_flops [dict create]
for {set index 0} {$index < $chain_count} {incr index} {
    dict set chain_flops $index [scan_chain $index]
    puts "metal: chain $index, [llength [dict get $chain_flops $index]] flops before the change"
}

# Stitch each flop after the nearest flop of its chain
foreach entry $chains {
    lassign $entry name index
    set flop [named_inst $name]
    set flops [dict get $chain_flops $index]
    lassign [chain_slot $flops [inst_point $flop]] before gap
    lassign [scan_next [[$before findITerm Q] getNet]] kind next_scan
    set hop [$next_scan getNet]
    set next_flop [$next_scan getInst]
    $next_scan disconnect
    move_pin [$flop findITerm SCD] $hop
    $next_scan connect [[$flop findITerm Q] getNet]
    set position [lsearch -exact $flops $before]
    dict set chain_flops $index [linsert $flops [expr {$position + 1}] $flop]
    puts [format "metal: %s stitched into chain %d after %s, before %s, %.0f um away" \
        [$flop getName] $index [$before getName] [$next_flop getName] [expr {$gap / 1000.0}]]
    puts $resolved "[$flop getName]\tSCD\t@scan_in\t[$hop getName]"
    puts $resolved "[$next_flop getName]\tSCD\tscan_out:[$flop getName]\t[[[$flop findITerm Q] getNet] getName]"
}
close $resolved

# Write the chain lengths after the change, in the stitch log's form
set chain_log [open $metal_out/scan_chains.log w]
for {set index 0} {$index < $chain_count} {incr index} {
    set flops [scan_chain $index]
    set line "scan stitch: chain $index, [llength $flops] flops, ends on [[lindex $flops end] getName]"
    puts $line
    puts $chain_log $line
}
close $chain_log

# Take every net whose pins changed off its wires
# A tie whose loads all moved keeps its net, with no wire, so that the cell
# stays connected like every other cell of the 1.2 netlist.
set changed [open $metal_out/metal_changed_nets.txt w]
set count 0
foreach net [$block getNets] {
    set name [$net getName]
    if {[dict exists $pins_before $name] && [dict get $pins_before $name] eq [net_pins $net]} {
        continue
    }
    if {[string match spare_*_tie_* $name] && [sink_count $net] == 0} {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        puts "metal: tie net $name left without a load"
        continue
    }
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    puts $changed $name
    incr count
}
close $changed
puts "metal: $count nets changed"

# Report timing on the new nets, estimated from their pins
estimate_parasitics -placement
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
foreach flop $used_flops {
    report_checks -to [$flop findITerm D] -digits 3 -format end
    report_checks -through [$flop findITerm Q] -digits 3 -format end
}
foreach pin {_29748_/B _29840_/B1 u_bridge.irq_status_q\\[2\\]$_DFF_PN0_/D} {
    report_checks -through [get_pins $pin] -digits 3 -format end
}

write_db $metal_out/metal_logic.odb
write_def $metal_out/metal_logic.def
