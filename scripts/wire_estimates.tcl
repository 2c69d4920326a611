# Wire estimates at global route

# Load the stage's database with one scene or with both, as the layout stages do
# A stage loads the slow and the fast scene together, and the class table one corner alone.
set results $::env(RESULTS_DIR)
set session $::env(WIRE_SESSION)
set dump_file $::env(WIRE_DUMP)
file delete $dump_file
if {$session eq "stage"} {
    source [file join [file dirname [info script]] .. flow load.tcl]
    source [file join [file dirname [info script]] .. flow corners.tcl]
    read_db $results/$::env(WIRE_DB).odb
    set ::clock_tree_built 1
    source [file join [file dirname [info script]] .. flow timing.tcl]
    source [file join [file dirname [info script]] .. flow corner_wires.tcl]
} elseif {$session eq "corner"} {
    source [file join [file dirname [info script]] .. flow settings.tcl]
    foreach lib $slow_libs {
        read_liberty $lib
    }
    read_db $results/$::env(WIRE_DB).odb
    set scale [dict get $corner_capacitance slow]
    set values [open $platform_dir/setRC.tcl]
    foreach line [split [read $values] \n] {
        if {[regexp {^set_layer_rc -layer (\S+) -resistance (\S+) -capacitance (\S+)} $line -> layer resistance capacitance]} {
            set_layer_rc -layer $layer -resistance $resistance -capacitance [expr {$capacitance * $scale}]
        } elseif {[regexp {^set_wire_rc (-signal|-clock) -resistance (\S+) -capacitance (\S+)} $line -> kind resistance capacitance]} {
            set_wire_rc $kind -resistance $resistance -capacitance [expr {$capacitance * $scale}]
        }
    }
    close $values
} else {
    puts "wire estimates: FAIL, unknown session '$session', expected stage or corner"
    exit 1
}
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing

# Write the slow corner's wire capacitance of every net
# In the stage session get_property reads the slow scene, the first one defined.
set dump [open $dump_file w]
set count 0
foreach net [get_nets *] {
    puts $dump "[get_full_name $net] [get_property $net wire_capacitance]"
    incr count
}
close $dump
puts "wire estimates: $count nets of $results/$::env(WIRE_DB) in the $session session written to $dump_file"
