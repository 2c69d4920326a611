# Clock slew ECO on the routed database

source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] corners.tcl]
read_db $results/eco_third.odb
set ::clock_tree_built 1
source [file join [file dirname [info script]] timing.tcl]
source [file join [file dirname [info script]] corner_wires.tcl]
set_propagated_clock [all_clocks]

# Time the routed wires on the last round's sign-off extraction
set spef_dir $results/extraction_eco_third/parasitics
read_spef -corner slow $spef_dir/slow_1p08V_125C.spef
read_spef -corner fast $spef_dir/fast_1p32V_m40C.spef

# Collect the flop clock pins over the bound, by the clock net that drives them
# Clock gates are left out: the bound is sign-off's, which holds it at the registers.
# Flops named by eco_clock_keep (the spare flops) stay on their leaf, which the spare
# rules ask for, and a leaf that holds one gives its far flops to a buffer beside it on
# the net above, so that it stays a leaf; the far flops that leave lighten it.
set far_pins [dict create]
set far_flops [dict create]
set kept_nets {}
foreach pin [get_pins -hierarchical */CLK] {
    set cell [get_cells -of_objects $pin]
    if {![string match $eco_clock_flops [get_property $cell ref_name]]} {
        continue
    }
    if {[string match $eco_clock_keep [get_full_name $cell]]} {
        lappend kept_nets [get_full_name [get_nets -of_objects $pin]]
        continue
    }
    set slew [get_property $pin slew_max_rise]
    if {$slew > $eco_clock_slew} {
        set net [get_full_name [get_nets -of_objects $pin]]
        dict lappend far_pins $net $pin
        dict lappend far_flops $net [get_full_name $cell]
        puts [format "eco clock: %s at %.3f ns on %s" [get_full_name $pin] $slew $net]
    }
}
puts "eco clock: [dict size $far_pins] clock nets with flops over [format %.3f $eco_clock_slew] ns"

set block [ord::get_db_block]
set dbu [$block getDefUnits]
if {[dict size $far_pins] > 0} {
    # Take the fill out and open the routes for incremental changes
    remove_fillers
    global_route -start_incremental

    # Drive the far flops from a buffer of their own, placed among them
    set touched {}
    set count 0
    dict for {net pins} $far_pins {
        set x 0.0
        set y 0.0
        foreach flop [dict get $far_flops $net] {
            set box [[$block findInst $flop] getBBox]
            set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
            set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
        }
        set x [expr {$x / [llength $pins]}]
        set y [expr {$y / [llength $pins]}]
        set buffer [insert_buffer -buffer_cell $eco_clock_buffer -load_pins $pins -location [list $x $y] \
            -buffer_name eco_clock_buffer_$count -net_name eco_clock_net_$count]
        set inst [$block findInst [get_full_name $buffer]]
        if {$net in $kept_nets} {
            set leaf_driver ""
            foreach iterm [[$block findNet $net] getITerms] {
                if {[$iterm isOutputSignal] && [$iterm getInst] ne $inst} {
                    set leaf_driver [$iterm getInst]
                }
            }
            if {$leaf_driver eq "" || [$leaf_driver findITerm A] eq "NULL"} {
                error "eco clock: $net, which keeps a spare flop, has no buffer driving it"
            }
            set parent [[$leaf_driver findITerm A] getNet]
            set input [$inst findITerm A]
            $input disconnect
            $input connect $parent
            lappend touched [$block findNet $net]
            puts [format "eco clock: %s keeps its spare flops, so %s hangs on %s beside %s" $net [$inst getName] \
                [$parent getName] [$leaf_driver getName]]
        }
        foreach iterm [$inst getITerms] {
            set buffer_net [$iterm getNet]
            if {$buffer_net ne "NULL" && ![$buffer_net isSpecial]} {
                $buffer_net setSigType CLOCK
                lappend touched $buffer_net
            }
        }
        puts [format "eco clock: %s drives %d flops of %s from (%.1f %.1f)" [$inst getName] [llength $pins] $net $x $y]
        incr count
    }

    # Legalize the new buffers alone
    set locked {}
    foreach inst [$block getInsts] {
        if {![string match eco_clock_buffer_* [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose

    # Route the split nets again
    foreach net [lsort -unique $touched] {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -end_incremental -congestion_report_file $results/eco_clock_congestion.rpt
    lassign [split $signal_layers -] bottom_layer top_layer
    detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
        -output_drc $results/eco_clock_drc.rpt -verbose 1
    check_antennas

    # Fill again
    filler_placement $fill_cells
    global_connect
    check_placement -verbose
    check_power_grid -net $power_net
    check_power_grid -net $ground_net
}

report_design_area
write_db $results/eco_clock.odb
write_def $results/eco_clock.def
