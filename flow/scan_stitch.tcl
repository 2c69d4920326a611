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

# Cut the core flops into columns of equal count, one chain each, west to east
set chains {}
set core_flops [lsort -integer -index 1 [dict get $flops core_clk]]
set count [llength $core_flops]
for {set chain 0} {$chain < $core_chain_count} {incr chain} {
    set first [expr {$chain * $count / $core_chain_count}]
    set last [expr {($chain + 1) * $count / $core_chain_count - 1}]
    lappend chains [u_order [lrange $core_flops $first $last]]
}
lappend chains [u_order [dict get $flops fabric_clk]]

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
