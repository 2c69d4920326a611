# Scan chain stitching

source [file join [file dirname [info script]] load.tcl]
read_db $results/slices.odb

set block [ord::get_db_block]

# Place roughly so that the chains can follow the cells
global_placement -density $place_density

# Add the designed-in spare cells of release 1.4 before the flops are sorted
# Only the 1.4 rules set DESIGNED_SPARES, so earlier layouts stitch as before.
if {[info exists ::env(DESIGNED_SPARES)]} {
    source [file join [file dirname [info script]] spare_designed.tcl]
}

# Return the clock port behind a clock net, through buffers and clock gates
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

# Sort the scan flops by clock
set flops [dict create]
foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] eq "NULL"} {
        continue
    }
    set port [clock_port [[$inst findITerm CLK] getNet]]
    lassign [$inst getLocation] x y
    dict lappend flops $port [list $inst $x $y]
}
dict for {port members} $flops {
    puts "scan stitch: [llength $members] flops on $port"
}
if {[lsort [dict keys $flops]] ne {core_clk fabric_clk}} {
    error "scan stitch: flops on clocks [dict keys $flops], expected core_clk and fabric_clk"
}

# Return the flops of a column in a U from the south, up its west half and down its east half
proc u_order {members} {
    set by_x [lsort -integer -index 1 $members]
    set half [expr {[llength $by_x] / 2}]
    set west [lsort -integer -index 2 [lrange $by_x 0 [expr {$half - 1}]]]
    set east [lsort -integer -decreasing -index 2 [lrange $by_x $half end]]
    set chain {}
    foreach member [concat $west $east] {
        lappend chain [lindex $member 0]
    }
    return $chain
}

# Return the location of a port's pin
proc port_location {name} {
    lassign [[[ord::get_db_block] findBTerm $name] getFirstPinLocation] found x y
    if {!$found} {
        error "scan stitch: port $name has no placed pin"
    }
    return [list $x $y]
}

# Return whether a flop may end a chain
# The first stage of a synchronizer would time the scan output from a flop that
# samples the other clock, and a fixed slice flop drives a net that port buffering
# leaves alone.
proc may_end {inst} {
    return [expr {![regexp $::synchronizer_first_stage [$inst getName]]
                  && [$inst getPlacementStatus] ne "FIRM"}]
}

# Take from members the flop nearest to a port, one that may end a chain if asked
# Returns the flop and the members left.
proc take_nearest {members port for_end} {
    global chain_end_excluded
    lassign [port_location $port] port_x port_y
    set best -1
    set best_distance 0
    set index 0
    foreach member $members {
        lassign $member inst x y
        set distance [expr {abs($x - $port_x) + abs($y - $port_y)}]
        if {$chain_end_excluded ne {} && [regexp $chain_end_excluded [$inst getName]]} {
            incr index
            continue
        }
        if {(!$for_end || [may_end $inst]) && ($best < 0 || $distance < $best_distance)} {
            set best $index
            set best_distance $distance
        }
        incr index
    }
    if {$best < 0} {
        error "scan stitch: no flop to take for $port"
    }
    return [list [lindex $members $best 0] [lreplace $members $best $best]]
}

# Release 1.4 takes each chain's first flop nearest its scan input and its last
# flop nearest its scan output, so that the port paths are short (the chain ends
# rule of the specification's scan section). Earlier layouts stitch as before.
set ends [dict create]
set core_flops [dict get $flops core_clk]
set fabric_flops [dict get $flops fabric_clk]
if {$power_release} {
    for {set chain 0} {$chain <= $core_chain_count} {incr chain} {
        set pool [expr {$chain < $core_chain_count ? "core_flops" : "fabric_flops"}]
        lassign [take_nearest [set $pool] $scan_in_port\[$chain\] $chain_start_may_end] first $pool
        lassign [take_nearest [set $pool] $scan_out_port\[$chain\] 1] last $pool
        dict set ends $chain [list $first $last]
        lassign [$first getLocation] first_x first_y
        lassign [$last getLocation] last_x last_y
        puts [format "scan stitch: chain %d starts on %s at (%.1f, %.1f) um, ends on %s at (%.1f, %.1f) um" \
            $chain [$first getName] [expr {$first_x / 1000.0}] [expr {$first_y / 1000.0}] \
            [$last getName] [expr {$last_x / 1000.0}] [expr {$last_y / 1000.0}]]
    }
}

# Cut the core flops into columns of equal count, one chain each, west to east
set chains {}
set core_flops [lsort -integer -index 1 $core_flops]
set count [llength $core_flops]
for {set chain 0} {$chain < $core_chain_count} {incr chain} {
    set first [expr {$chain * $count / $core_chain_count}]
    set last [expr {($chain + 1) * $count / $core_chain_count - 1}]
    lappend chains [u_order [lrange $core_flops $first $last]]
}
lappend chains [u_order $fabric_flops]

# Put the chosen ends at both ends of their chains
if {$power_release} {
    set index 0
    foreach chain $chains {
        lassign [dict get $ends $index] first last
        lset chains $index [concat [list $first] $chain [list $last]]
        incr index
    }
}

# Keep the first stage of a synchronizer and the sliced flops off the end of a chain
# The scan output would otherwise be timed from a flop that samples the other clock,
# or driven by a fixed slice flop, whose net port buffering leaves alone.
set stitched {}
foreach chain $chains {
    set position [expr {[llength $chain] - 1}]
    while {[regexp $synchronizer_first_stage [[lindex $chain $position] getName]]
           || [[lindex $chain $position] getPlacementStatus] eq "FIRM"} {
        incr position -1
    }
    set last [lindex $chain $position]
    lappend stitched [concat [lreplace $chain $position $position] [list $last]]
}

# Return the net on a flop's output, making one if it has none
proc output_net {inst} {
    set pin [$inst findITerm Q]
    if {[$pin getNet] eq "NULL"} {
        $pin connect [odb::dbNet_create [ord::get_db_block] [$inst getName]_scan_q]
    }
    return [$pin getNet]
}

# Remove the cells that drove a net which has lost its last load
proc remove_unloaded {net} {
    foreach pin [$net getITerms] {
        if {[$pin isInputSignal]} {
            return
        }
    }
    if {[llength [$net getBTerms]] > 0} {
        return
    }
    set inputs {}
    foreach pin [$net getITerms] {
        set inst [$pin getInst]
        foreach input [$inst getITerms] {
            if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                lappend inputs [$input getNet]
            }
        }
        odb::dbInst_destroy $inst
    }
    odb::dbNet_destroy $net
    foreach input [lsort -unique $inputs] {
        remove_unloaded $input
    }
}

# Stitch each chain from its scan input to its scan output, replacing the tie on the output
set scan_enable [[$block findBTerm $scan_enable_port] getNet]
set index 0
foreach chain $stitched {
    set previous [[$block findBTerm $scan_in_port\[$index\]] getNet]
    foreach inst $chain {
        [$inst findITerm SCD] connect $previous
        set previous [output_net $inst]
    }
    set port [$block findBTerm $scan_out_port\[$index\]]
    set tie_net [$port getNet]
    $port disconnect
    remove_unloaded $tie_net
    $port connect $previous
    puts "scan stitch: chain $index, [llength $chain] flops, ends on [[lindex $chain end] getName]"
    incr index
}

write_db $results/scan_stitch.odb
write_def $results/scan_stitch.def
