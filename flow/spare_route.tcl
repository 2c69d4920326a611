# Spare cells: routing of the new nets with every other wire held

source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] corners.tcl]
set spare_out $::env(SPARE_RESULTS)
read_db $spare_out/spare_cells.odb
set ::clock_tree_built 1
source [file join [file dirname [info script]] timing.tcl]
source [file join [file dirname [info script]] corner_wires.tcl]
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

proc read_list {path} {
    set file [open $path]
    set names [split [string trim [read $file]] \n]
    close $file
    return $names
}

proc named_nets {names} {
    set nets {}
    foreach name $names {
        set net [$::block findNet $name]
        if {$net eq "NULL"} {
            error "spare: no net $name"
        }
        lappend nets $net
    }
    return $nets
}
set tie_nets [named_nets [read_list $spare_out/spare_tie_nets.txt]]
set clock_nets [named_nets [read_list $spare_out/spare_clock_nets.txt]]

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
puts "spare: [dict size $shapes_before] routed nets noted"

# Hold a routed net: its shapes become special wires, which the router keeps as they are
# The net's own wire stays in the database, since the router reads only the
# special wires of a special net, and comes back when the hold is released.
proc hold_net {net} {
    set swire [odb::dbSWire_create $net ROUTED]
    foreach shape [dict get $::shapes_before [$net getName]] {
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
    $net setSpecial
}

proc release_net {net} {
    foreach swire [$net getSWires] {
        odb::dbSWire_destroy $swire
    }
    $net clearSpecial
}

set held {}
foreach net [$block getNets] {
    if {[dict exists $shapes_before [$net getName]]} {
        hold_net $net
        lappend held $net
    }
}
puts "spare: [llength $held] nets held"

# Route the ties on Metal1 and Metal2 around the held wires
set_routing_layers -signal Metal1-Metal2
global_route -allow_congestion -congestion_report_file $spare_out/spare_tie_congestion.rpt
detailed_route -bottom_routing_layer Metal1 -top_routing_layer Metal2 -droute_end_iter 10 \
    -output_drc $spare_out/spare_tie_drc.rpt -verbose 1
foreach net $held {
    release_net $net
}

# Length of a net's wire, and the half perimeter of its pins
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

# Open the clock leaves that gained spare flops, and the ties that the held
# route could keep on Metal1 and Metal2 only by a detour
# The router then routes them on the signal layers and mends what the held
# route left, moving neighbouring wires only where it must.
set_routing_layers -signal $signal_layers
global_route -start_incremental
foreach net $clock_nets {
    odb::dbWire_destroy [$net getWire]
}
set detours 0
foreach net $tie_nets {
    if {[$net getWire] ne "NULL" && [wire_length $net] > 2 * [pin_span $net] + 10} {
        puts [format "spare: %s opened, %.1f um of wire for %.1f um of pins" [$net getName] [wire_length $net] [pin_span $net]]
        odb::dbWire_destroy [$net getWire]
        incr detours
    }
}
puts "spare: [llength $clock_nets] clock leaves and $detours ties opened"
global_route -end_incremental -congestion_report_file $spare_out/spare_route_congestion.rpt
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -output_drc $spare_out/spare_route_drc.rpt -verbose 1

# Count the existing nets whose wires changed
set changed 0
foreach net [$block getNets] {
    set name [$net getName]
    if {![dict exists $shapes_before $name] || [lsearch -exact $tie_nets $net] >= 0} {
        continue
    }
    if {[wire_shapes $net] ne [dict get $shapes_before $name]} {
        incr changed
        puts "spare: rerouted $name"
    }
}
puts "spare: [llength $tie_nets] new nets routed, $changed existing nets rerouted"

# Report the wire of the ties by layer
set tie_layers [dict create]
set longest 0
set total 0
foreach net $tie_nets {
    set length 0
    foreach shape [wire_shapes $net] {
        lassign $shape kind object x0 y0 x1 y1
        if {$kind eq "wire"} {
            set run [expr {max($x1 - $x0, $y1 - $y0) / 1000.0}]
            dict incr tie_layers [$object getName] [expr {int($run)}]
            set length [expr {$length + $run}]
        }
    }
    set longest [expr {max($longest, $length)}]
    set total [expr {$total + $length}]
}
puts [format "spare: tie wire %.0f um, by layer (um) %s, longest tie net %.1f um" $total $tie_layers $longest]

# Check and fill
check_antennas
filler_placement $fill_cells
global_connect
check_placement -verbose
report_design_area
write_db $spare_out/spare_final.odb
write_def $spare_out/spare_final.def

# Count the nets without a route
set unrouted 0
foreach net [$block getNets] {
    if {![$net isSpecial] && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
        incr unrouted
        puts "spare: no route on [$net getName]"
    }
}
puts "spare: $unrouted nets without a route"
