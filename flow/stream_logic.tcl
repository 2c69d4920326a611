# Stream status ECO: new logic on the routed database

source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] corners.tcl]
read_db $::env(ECO_START_DB)
set ::clock_tree_built 1
source [file join [file dirname [info script]] timing.tcl]
source [file join [file dirname [info script]] corner_wires.tcl]
set_propagated_clock [all_clocks]
set eco_out $::env(ECO_RESULTS)

# Nets of the routed design that carry the signals the change reads
source $::env(ECO_MATCHES)

set db [ord::get_db]
set block [ord::get_db_block]
set added {}

# Write a name as the database holds it, with its brackets escaped
proc db_name {name} {
    return [string map {[ \\[ ] \\]} $name]
}

proc named_net {name} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
        set net [$::block findNet [db_name $name]]
    }
    if {$net eq "NULL"} {
        error "eco: no net $name"
    }
    return $net
}

# Name a new net apart from the cell that drives it, since a parasitics file names both in one map
proc new_net {name} {
    return [odb::dbNet_create $::block eco_net_$name]
}

# Add one cell, with its pins and a place near the given point
proc add_cell {master name pins location} {
    set inst [odb::dbInst_create $::block [$::db findMaster $master] $name]
    if {$inst eq "NULL"} {
        error "eco: cell $name not created"
    }
    foreach {pin net} $pins {
        [$inst findITerm $pin] connect $net
    }
    lassign $location x y
    $inst setLocation [expr {int($x)}] [expr {int($y)}]
    $inst setPlacementStatus PLACED
    lappend ::added $inst
    return $inst
}

proc inst_point {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
        error "eco: no instance $name"
    }
    set box [$inst getBBox]
    return [list [$box xMin] [$box yMin]]
}

proc driver_point {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set box [[$iterm getInst] getBBox]
            return [list [$box xMin] [$box yMin]]
        }
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        return [list [$box xMin] [$box yMin]]
    }
    error "eco: net [$net getName] has no driver"
}

proc load_count {net} {
    return [expr {[llength [$net getITerms]] - 1}]
}

# Take the proved copy of a signal nearest to a point, in the polarity asked for
# A copy that already drives the fanout limit is passed over.
proc matched_net {label polarity location} {
    set best ""
    set best_distance 1e30
    lassign $location x y
    foreach candidate $::eco_net($label) {
        lassign $candidate name sense
        if {$sense ne $polarity} {
            continue
        }
        set net [named_net $name]
        if {[load_count $net] >= 7} {
            continue
        }
        lassign [driver_point $net] dx dy
        set distance [expr {abs($dx - $x) + abs($dy - $y)}]
        if {$distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "eco: no copy of $label in polarity $polarity below the fanout limit"
    }
    puts "eco: $label ($polarity) from [$best getName], [format %.0f [expr {$best_distance / 1000.0}]] um away"
    return $best
}

proc midpoint {points} {
    set x 0.0
    set y 0.0
    foreach point $points {
        set x [expr {$x + [lindex $point 0]}]
        set y [expr {$y + [lindex $point 1]}]
    }
    set count [llength $points]
    return [list [expr {$x / $count}] [expr {$y / $count}]]
}

# Record the start cells before any change
set start_cells [dict create]
foreach inst [$block getInsts] {
    dict set start_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# Take the fill out, so the new cells find sites
remove_fillers

# Place the status flops beside the audio port registers
# Their set terms come from the west pins under a 3.5 ns input budget, and their
# outputs have the whole cycle to reach the read multiplexers in the east.
set mic_flop [$block findInst {u_mic.ready_q$_DFF_PP0_}]
set rcv_flop [$block findInst {u_rcv.valid_q$_DFFE_PP0P_}]
set flop_point [midpoint [list [inst_point [$mic_flop getName]] [inst_point [$rcv_flop getName]]]]
set mic_ready [[$mic_flop findITerm Q] getNet]
set rcv_valid [[$rcv_flop findITerm Q] getNet]
set mic_valid [[[$block findBTerm mic_valid] getNet] getName]
set rcv_ready [[[$block findBTerm rcv_ready] getNet] getName]

# Follow an input port through its buffer to the net that the logic reads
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
set mic_valid [port_net mic_valid]
set rcv_ready [port_net rcv_ready]
puts "eco: stream terms from [$mic_valid getName], [$mic_ready getName], [$rcv_valid getName], [$rcv_ready getName]"

# Create the flops' nets first, as the logic reads them
set status0 [new_net stream_status0]
set status1 [new_net stream_status1]
set started [new_net rcv_started]
set next0 [new_net stream_next0]
set next1 [new_net stream_next1]
set started_next [new_net rcv_started_next]

# Decode a write to offset 0x78, the index 30 of the merged write port
set write_point [driver_point [named_net [lindex $eco_net(write_index0) 0 0]]]
set write_index {}
foreach bit {0 1 2 3 4 5} {
    lappend write_index [matched_net write_index$bit inverted $write_point]
}
set write_enable_n [matched_net write_enable inverted $write_point]
set index_middle [new_net write_index_middle]
add_cell sg13g2_nor4_1 eco_write_index_middle [list A [lindex $write_index 1] B [lindex $write_index 2] \
    C [lindex $write_index 3] D [lindex $write_index 4] Y $index_middle] $write_point
set index_hit [new_net write_index_hit]
add_cell sg13g2_and3_1 eco_write_index_hit [list A [lindex $write_index 0] B [lindex $write_index 5] \
    C $index_middle X $index_hit] $write_point
set write_hit [new_net write_hit]
add_cell sg13g2_nor2b_1 eco_write_hit [list A $write_enable_n B_N $index_hit Y $write_hit] $write_point

# Clear each bit on a write of one, an event winning
set data0 [matched_net write_data0 same $flop_point]
set data1 [matched_net write_data1 same $flop_point]
set keep0 [new_net stream_keep0]
add_cell sg13g2_nand2_1 eco_stream_keep0 [list A $write_hit B $data0 Y $keep0] $flop_point
set keep1 [new_net stream_keep1]
add_cell sg13g2_nand2_1 eco_stream_keep1 [list A $write_hit B $data1 Y $keep1] $flop_point
set event0 [new_net stream_event0]
add_cell sg13g2_nor2b_1 eco_stream_event0 [list A $mic_ready B_N $mic_valid Y $event0] $flop_point
set dry [new_net receiver_dry]
add_cell sg13g2_nor2b_1 eco_receiver_dry [list A $rcv_valid B_N $rcv_ready Y $dry] $flop_point
set event1 [new_net stream_event1]
add_cell sg13g2_and2_1 eco_stream_event1 [list A $dry B $started X $event1] $flop_point
add_cell sg13g2_a21o_1 eco_stream_next0 [list A1 $status0 A2 $keep0 B1 $event0 X $next0] $flop_point
add_cell sg13g2_a21o_1 eco_stream_next1 [list A1 $status1 A2 $keep1 B1 $event1 X $next1] $flop_point
add_cell sg13g2_or2_1 eco_rcv_started_next [list A $started B $rcv_valid X $started_next] $flop_point

# Add the flops with the reset and scan enable of the port registers
set reset_net [[$mic_flop findITerm RESET_B] getNet]
set scan_enable_net [[$mic_flop findITerm SCE] getNet]
set flop_names [list [db_name {u_regs.stream_status_q[0]$_DFF_PP0_}] $next0 $status0 \
    [db_name {u_regs.stream_status_q[1]$_DFF_PP0_}] $next1 $status1 \
    {u_regs.rcv_started_q$_DFF_PP0_} $started_next $started]
set new_flops {}
foreach {name data output} $flop_names {
    lappend new_flops [add_cell sg13g2_sdfrbpq_1 $name [list D $data Q $output RESET_B $reset_net SCE $scan_enable_net] $flop_point]
}

# Decode the program's read of index 30 beside its load register
set program_flop0 [$block findInst [db_name {u_core.register_data_m_q[0]$_DFF_P_}]]
set program_point [inst_point [$program_flop0 getName]]
set address {}
foreach bit {2 3 4 5 6 7} {
    lappend address [matched_net address_e$bit same $program_point]
}
set program_outer [new_net program_read_outer]
add_cell sg13g2_nor2_1 eco_program_read_outer [list A [lindex $address 0] B [lindex $address 5] Y $program_outer] $program_point
set program_inner [new_net program_read_inner]
add_cell sg13g2_and4_1 eco_program_read_inner [list A [lindex $address 1] B [lindex $address 2] \
    C [lindex $address 3] D [lindex $address 4] X $program_inner] $program_point
set program_hit [new_net program_read_hit]
add_cell sg13g2_and2_1 eco_program_read_hit [list A $program_outer B $program_inner X $program_hit] $program_point

# Join the entry to the program's read data at each load register
foreach bit {0 1} status [list $status0 $status1] {
    set flop [$block findInst [db_name "u_core.register_data_m_q\[$bit\]\$_DFF_P_"]]
    set d_pin [$flop findITerm D]
    set old [$d_pin getNet]
    if {$old ne [named_net [lindex $eco_net(program_read$bit) 0 0]]} {
        error "eco: the D net of [$flop getName] is not the proved read data"
    }
    $d_pin disconnect
    set joined [new_net program_read$bit]
    $d_pin connect $joined
    add_cell sg13g2_a21o_1 eco_program_read$bit [list A1 $program_hit A2 $status B1 $old X $joined] [inst_point [$flop getName]]
}

# Decode the host's read of index 30 in the core register region
set host_point [inst_point [lindex $eco_insert(host_read0) 0]]
proc register_q {name} {
    foreach inst [$::block getInsts] {
        if {[string map {\\ ""} [lindex [split [$inst getName] \$] 0]] eq $name} {
            return [[$inst findITerm Q] getNet]
        }
    }
    error "eco: no register $name"
}
set region2 [register_q {u_agent.region_q[2]}]
set region1 [register_q {u_agent.region_q[1]}]
set region0 [register_q {u_agent.region_q[0]}]
set host_address {}
foreach bit {2 3 4 5 6 7} {
    lappend host_address [register_q "u_agent.address_q\[$bit\]"]
}
set host_outer [new_net host_read_outer]
add_cell sg13g2_nor3_1 eco_host_read_outer [list A $region2 B $region0 C [lindex $host_address 5] Y $host_outer] $host_point
set host_inner [new_net host_read_inner]
add_cell sg13g2_and4_1 eco_host_read_inner [list A [lindex $host_address 1] B [lindex $host_address 2] \
    C [lindex $host_address 3] D [lindex $host_address 4] X $host_inner] $host_point
set host_region [new_net host_read_region]
add_cell sg13g2_nor2b_1 eco_host_read_region [list A [lindex $host_address 0] B_N $region1 Y $host_region] $host_point
set host_hit [new_net host_read_hit]
add_cell sg13g2_and3_1 eco_host_read_hit [list A $host_outer B $host_inner C $host_region X $host_hit] $host_point

# Force the proved input of the host read path where the entry is read
# Each point lies off the SRAM paths, and its forced value gives one at the response register.
foreach bit {0 1} status [list $status0 $status1] {
    lassign $eco_insert(host_read$bit) gate pin net_name value
    set inst [$block findInst $gate]
    if {$inst eq "NULL"} {
        set inst [$block findInst [db_name $gate]]
    }
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    if {$old ne [named_net $net_name]} {
        error "eco: $gate/$pin is not on $net_name"
    }
    $iterm disconnect
    set forced [new_net host_read$bit]
    $iterm connect $forced
    if {$value == 1} {
        add_cell sg13g2_a21o_1 eco_host_read$bit [list A1 $host_hit A2 $status B1 $old X $forced] [inst_point $gate]
    } else {
        set hit_n [new_net host_read${bit}_hit_n]
        add_cell sg13g2_nand2_1 eco_host_read${bit}_hit [list A $host_hit B $status Y $hit_n] [inst_point $gate]
        add_cell sg13g2_and2_1 eco_host_read$bit [list A $old B $hit_n X $forced] [inst_point $gate]
    }
}

# Set bit 0 of ID, the fabric register at index 0
# The proved net carries the complement of the fabric read data's bit 0.
lassign [lindex $eco_net(fabric_read_data0) 0] fabric_name fabric_sense
if {$fabric_sense ne "inverted"} {
    error "eco: the fabric read data was expected in its complement"
}
set fabric_old [named_net $fabric_name]
set fabric_loads {}
foreach iterm [$fabric_old getITerms] {
    if {[$iterm isInputSignal]} {
        lappend fabric_loads $iterm
    }
}
set fabric_point [inst_point [[[lindex $fabric_loads 0] getInst] getName]]
set bridge_address {}
foreach bit {2 3 4 5 6 7} {
    lappend bridge_address [register_q "u_bridge.address_q\[$bit\]"]
}
set id_low [new_net id_index_low]
add_cell sg13g2_or4_1 eco_id_index_low [list A [lindex $bridge_address 0] B [lindex $bridge_address 1] \
    C [lindex $bridge_address 2] D [lindex $bridge_address 3] X $id_low] $fabric_point
set id_miss [new_net id_index_miss]
add_cell sg13g2_or3_1 eco_id_index_miss [list A [lindex $bridge_address 4] B [lindex $bridge_address 5] \
    C $id_low X $id_miss] $fabric_point
set fabric_new [new_net fabric_read_data0_n]
foreach iterm $fabric_loads {
    $iterm disconnect
    $iterm connect $fabric_new
}
add_cell sg13g2_and2_1 eco_id_bit0 [list A $fabric_old B $id_miss X $fabric_new] $fabric_point

# Place each new gate between the cells it connects, the flops and the long-reach gates last
foreach inst $added {
    set points {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$iterm isInputSignal] == 0 && [$iterm isOutputSignal] == 0} {
            continue
        }
        foreach other [$net getITerms] {
            set other_inst [$other getInst]
            if {$other_inst ne $inst && [lsearch -exact $added $other_inst] < 0} {
                set box [$other_inst getBBox]
                lappend points [list [$box xMin] [$box yMin]]
            }
        }
    }
    if {[llength $points] > 0 && [lsearch -exact $new_flops $inst] < 0} {
        lassign [midpoint $points] x y
        $inst setLocation [expr {int($x)}] [expr {int($y)}]
    }
}
puts "eco: [llength $added] cells added"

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
        set master [[$driver getMaster] getName]
        if {![regexp {^sg13g2_(buf|dlygate|inv)} $master]} {
            return "cell:[$driver getName]"
        }
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal]} {
                set net [$iterm getNet]
            }
        }
    }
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

# Find the nearest net of a tree, with the given source, that has room for more sinks
proc tree_leaf {pin source location room} {
    lassign $location x y
    set best ""
    set best_distance 1e30
    foreach inst [$::block getInsts] {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL" || [lsearch -exact $::added $inst] >= 0} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || [sink_count $net] + $room > 8} {
            continue
        }
        set box [$inst getBBox]
        set distance [expr {abs([$box xMin] - $x) + abs([$box yMin] - $y)}]
        if {$distance < $best_distance && [tree_source $net] eq $source} {
            set best $net
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "eco: no $pin leaf of $source with room for $room sinks"
    }
    puts "eco: $pin from [$best getName] ([sink_count $best] sinks), [format %.0f [expr {$best_distance / 1000.0}]] um away"
    return $best
}

# Clock the flops from a leaf of the free-running core clock tree
# The leaf must have room for all three flops under the fanout limit of 8.
set clock_leaf [tree_leaf CLK port:core_clk $flop_point [llength $new_flops]]
foreach flop $new_flops {
    [$flop findITerm CLK] connect $clock_leaf
}

# Keep the reset and scan enable nets within the fanout limit
foreach {pin} {RESET_B SCE} {
    set net [[[lindex $new_flops 0] findITerm $pin] getNet]
    if {[sink_count $net] > 8} {
        set source [tree_source $net]
        foreach flop $new_flops {
            [$flop findITerm $pin] disconnect
        }
        set leaf [tree_leaf $pin $source $flop_point [llength $new_flops]]
        foreach flop $new_flops {
            [$flop findITerm $pin] connect $leaf
        }
    }
}

# Trace each core chain from its scan input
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
    error "eco: scan chain ends on [$start getName]"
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

set chains {}
for {set index 0} {$index < $core_chain_count} {incr index} {
    set flops [scan_chain $index]
    lappend chains [list $index [llength $flops] $flops]
    puts "eco: chain $index, [llength $flops] flops before the change"
}

# Stitch one new flop into each of the shortest chains, after the chain flop nearest to it
# Of the chains that tie for the shortest, the ones with a flop nearest to the new flops are taken.
set shortest [lindex [lsort -integer -index 1 $chains] 0 1]
set candidates {}
lassign $flop_point x y
foreach chain $chains {
    lassign $chain index length flops
    if {$length != $shortest} {
        continue
    }
    set nearest ""
    set nearest_distance 1e30
    foreach flop $flops {
        set next [lindex [scan_next [[$flop findITerm Q] getNet]] 0]
        if {$next ne "flop"} {
            continue
        }
        set box [$flop getBBox]
        set distance [expr {abs([$box xMin] - $x) + abs([$box yMin] - $y)}]
        if {$distance < $nearest_distance} {
            set nearest $flop
            set nearest_distance $distance
        }
    }
    lappend candidates [list $index $nearest_distance $nearest]
}
if {[llength $candidates] < [llength $new_flops]} {
    error "eco: [llength $candidates] shortest chains for [llength $new_flops] new flops"
}
set stitched [lrange [lsort -real -index 1 $candidates] 0 [expr {[llength $new_flops] - 1}]]
foreach new_flop $new_flops entry $stitched {
    lassign $entry index distance before
    lassign [scan_next [[$before findITerm Q] getNet]] kind next_scan
    set hop [$next_scan getNet]
    $next_scan disconnect
    [$new_flop findITerm SCD] connect $hop
    $next_scan connect [[$new_flop findITerm Q] getNet]
    puts "eco: [$new_flop getName] stitched into chain $index after [$before getName], before [[$next_scan getInst] getName]"
}

# Write the chain lengths after the change, in the stitch log's form
set chain_log [open $eco_out/scan_chains.log w]
for {set index 0} {$index < $core_chain_count + 1} {incr index} {
    set flops [scan_chain $index]
    set line "scan stitch: chain $index, [llength $flops] flops, ends on [[lindex $flops end] getName]"
    puts $line
    puts $chain_log $line
}
close $chain_log

# Legalize the new cells only, with every start cell locked
set locked {}
foreach inst [$block getInsts] {
    if {[dict exists $start_cells [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# Report how far legalizing moved the new cells, and where they stand
foreach inst $added {
    set box [$inst getBBox]
    puts [format "eco cell: %-44s %-18s %8.2f %8.2f" [$inst getName] [[$inst getMaster] getName] \
        [expr {[$box xMin] / 1000.0}] [expr {[$box yMin] / 1000.0}]]
}

# List the nets whose pins changed, for the router
set touched [open $eco_out/stream_logic_nets.txt w]
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        continue
    }
    set changed [string match eco_* [$net getName]]
    foreach iterm [$net getITerms] {
        if {[lsearch -exact $added [$iterm getInst]] >= 0} {
            set changed 1
        }
    }
    if {$changed} {
        puts $touched [$net getName]
    }
}
close $touched

# Report timing on the placement, with the 1.0 extraction for the old wires
estimate_parasitics -placement
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
foreach flop $new_flops {
    report_checks -through [$flop findITerm Q] -digits 3 -format end
    report_checks -to [$flop findITerm D] -digits 3 -format end
}
report_checks -through [get_pins eco_host_read0/X] -digits 3
report_checks -through [get_pins eco_program_read0/X] -digits 3

write_db $eco_out/stream_logic.odb
write_def $eco_out/stream_logic.def
