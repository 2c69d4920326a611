# Stream-fault interrupt: routing of the changed nets with every other wire held

source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] corners.tcl]
set metal_out $::env(METAL_RESULTS)
read_db $metal_out/$::env(METAL_FROM).odb
set ::clock_tree_built 1
source [file join [file dirname [info script]] timing.tcl]
source [file join [file dirname [info script]] corner_wires.tcl]
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

set file [open $metal_out/metal_changed_nets.txt]
set changed_nets {}
foreach name [split [string trim [read $file]] \n] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "metal: no net $name"
    }
    lappend changed_nets $net
}
close $file

# Note every routed net's shapes
proc wire_shapes {net} {
    set shapes {}
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return $shapes
    }
    set iterator [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $iterator begin $wire
    while {[$iterator next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            lappend shapes [list via $via [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        } else {
            lappend shapes [list wire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
    }
    return $shapes
}

set shapes_before [dict create]
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
        dict set shapes_before [$net getName] [wire_shapes $net]
    }
}
puts "metal: [dict size $shapes_before] routed nets noted, [llength $changed_nets] nets to route"

# Shapes of a net that lie over a box on Metal1 or Metal2, or on a via between them
proc over_box {shapes box} {
    lassign $box bx0 by0 bx1 by1
    foreach shape $shapes {
        lassign $shape kind object x0 y0 x1 y1
        if {$kind eq "via"} {
            set layer [[$object getBottomLayer] getName]
        } else {
            set layer [$object getName]
        }
        if {($layer eq "Metal1" || $layer eq "Metal2") && $x0 < $bx1 && $x1 > $bx0 && $y0 < $by1 && $y1 > $by0} {
            return 1
        }
    }
    return 0
}

set opened {}
set opened_before [dict create]

# Hold a routed net: its shapes become special wires, which the router keeps as they are
# The net's own wire is detached while it is held, so that the router does not
# read it beside its copy, and is attached again on release.
set detached [dict create]
proc hold_net {net} {
    set swire [odb::dbSWire_create $net ROUTED]
    foreach shape [wire_shapes $net] {
        lassign $shape kind object x0 y0 x1 y1
        if {$kind eq "via"} {
            set box [$object getBBox]
            odb::dbSBox_create $swire $object [expr {$x0 - [$box xMin]}] [expr {$y0 - [$box yMin]}] STRIPE
        } elseif {($x1 - $x0) % 2 == 0 || ($y1 - $y0) % 2 == 0} {
            odb::dbSBox_create $swire $object $x0 $y0 $x1 $y1 STRIPE
        } else {
            odb::dbSBox_create $swire $object $x0 $y0 [expr {$x1 + 1}] $y1 STRIPE
        }
    }
    set wire [$net getWire]
    $wire detach
    dict set ::detached [$net getName] $wire
    $net setSpecial
}

proc release_net {net} {
    foreach swire [$net getSWires] {
        odb::dbSWire_destroy $swire
    }
    $net clearSpecial
    [dict get $::detached [$net getName]] attach $net
    dict unset ::detached [$net getName]
}

# Route the nets without a wire around every held wire, and release them
# The router stops at a pin that held wires shut in, and names it. The routed
# nets whose Metal1 and Metal2 shapes lie over that pin are then opened and
# the pass is run again, so that only the wires that block a pin move.
proc held_pass {} {
    set held {}
    foreach net [$::block getNets] {
        if {![$net isSpecial] && [$net getWire] ne "NULL"} {
            set shapes([$net getName]) [wire_shapes $net]
            hold_net $net
            lappend held $net
        }
    }
    puts "metal: [llength $held] nets held"
    global_route -allow_congestion -congestion_report_file $::metal_out/metal_held_congestion.rpt
    utl::teeStringBegin
    set failed [catch {detailed_route -bottom_routing_layer $::bottom_layer -top_routing_layer $::top_layer \
        -output_drc $::metal_out/metal_held_drc.rpt -verbose 1} message]
    set output [utl::teeStringEnd]
    set lost 0
    foreach net $held {
        release_net $net
        if {[wire_shapes $net] ne $shapes([$net getName])} {
            incr lost
            puts "metal: held net [$net getName] changed"
        }
    }
    if {$lost > 0} {
        error "metal: $lost held nets changed"
    }
    if {!$failed} {
        return ""
    }
    set shut {}
    foreach {match name pin} [regexp -all -inline {No access point for (\S+)/(\S+) } $output] {
        lappend shut [list $name $pin]
    }
    if {[llength $shut] == 0} {
        error $message
    }
    return [lsort -unique $shut]
}

# Open the routed nets over a pin, widening the window until one is found
proc open_over_pin {name pin} {
    set box [[[$::block findInst $name] findITerm $pin] getBBox]
    foreach bloat {0 200 400 800} {
        set window [list [expr {[$box xMin] - $bloat}] [expr {[$box yMin] - $bloat}] \
            [expr {[$box xMax] + $bloat}] [expr {[$box yMax] + $bloat}]]
        set count 0
        foreach net [$::block getNets] {
            if {[$net isSpecial] || [$net getWire] eq "NULL"} {
                continue
            }
            set shapes [wire_shapes $net]
            if {[over_box $shapes $window]} {
                dict set ::opened_before [$net getName] $shapes
                odb::dbWire_destroy [$net getWire]
                lappend ::opened $net
                incr count
                puts "metal: opened [$net getName], over $name/$pin"
            }
        }
        if {$count > 0} {
            return $count
        }
    }
    return 0
}

set_routing_layers -signal $signal_layers
lassign [split $signal_layers -] bottom_layer top_layer
for {set attempt 1} {1} {incr attempt} {
    set shut [held_pass]
    if {$shut eq ""} {
        break
    }
    set count 0
    foreach entry $shut {
        incr count [open_over_pin {*}$entry]
    }
    if {$count == 0 || $attempt >= 10} {
        error "metal: no wire to open over [join $shut {, }]"
    }
}
puts "metal: [llength $opened] nets opened over pins that held wires shut in, $attempt routing passes"

# Length of each new route against the half perimeter of its pins
proc wire_length {net} {
    set length 0.0
    foreach shape [wire_shapes $net] {
        lassign $shape kind object x0 y0 x1 y1
        if {$kind eq "wire"} {
            set length [expr {$length + max($x1 - $x0, $y1 - $y0) / 1000.0}]
        }
    }
    return $length
}

proc pin_span {net} {
    set box [$net getTermBBox]
    return [expr {([$box dx] + [$box dy]) / 1000.0}]
}

# Report the routes that took a detour
# A route counts as one if its wire is over one and a half times the half
# perimeter of its pins and 20 um more, or, for an opened net, over its 1.2
# wire by a fifth and 20 um.
proc before_length {net} {
    set length 0.0
    foreach shape [dict get $::opened_before [$net getName]] {
        lassign $shape kind object x0 y0 x1 y1
        if {$kind eq "wire"} {
            set length [expr {$length + max($x1 - $x0, $y1 - $y0) / 1000.0}]
        }
    }
    return $length
}

set detoured 0
foreach net [concat $changed_nets $opened] {
    set length [wire_length $net]
    set limit [expr {1.5 * [pin_span $net] + 20}]
    if {[dict exists $opened_before [$net getName]]} {
        set limit [expr {min($limit, 1.2 * [before_length $net] + 20)}]
    }
    if {$length > $limit} {
        incr detoured
        puts [format "metal: %s detoured, %.1f um of wire against %.1f um" [$net getName] $length $limit]
    }
}
puts "metal: $detoured routes with a detour"

set total 0.0
foreach net $changed_nets {
    set length [wire_length $net]
    set total [expr {$total + $length}]
    puts [format "metal: routed %-40s %8.1f um of wire for %8.1f um of pins" [$net getName] $length [pin_span $net]]
}
puts [format "metal: %d changed nets, %.0f um of wire" [llength $changed_nets] $total]

# Count the existing nets whose wires changed
set rerouted 0
foreach net [$block getNets] {
    set name [$net getName]
    if {[dict exists $shapes_before $name] && ![dict exists $opened_before $name] && [lsearch -exact $changed_nets $net] < 0 \
        && [wire_shapes $net] ne [dict get $shapes_before $name]} {
        incr rerouted
        puts "metal: rerouted $name"
    }
}
set moved 0
foreach net $opened {
    if {[wire_shapes $net] ne [dict get $opened_before [$net getName]]} {
        incr moved
        puts [format "metal: rerouted %s, opened, %.1f um of wire, %.1f um before" [$net getName] [wire_length $net] [before_length $net]]
    }
}
puts "metal: $rerouted held nets rerouted, $moved of [llength $opened] opened nets rerouted"

check_antennas
global_connect
check_placement -verbose
write_db $metal_out/$::env(METAL_TO).odb
write_def $metal_out/$::env(METAL_TO).def

# Count the nets without a route
set unrouted 0
foreach net [$block getNets] {
    if {![$net isSpecial] && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
        incr unrouted
        puts "metal: no route on [$net getName]"
    }
}
puts "metal: $unrouted nets without a route"
