# Wire values of the slow and fast corners

# Scale the capacitance of the platform's wire values for each corner
# Sign-off extracts the slow corner with about 10% more and the fast corner with about 13% less wire
# capacitance than the nominal values that the estimates use.
set values [open $platform_dir/setRC.tcl]
set lines [split [read $values] \n]
close $values

# Take the layer values of the settings, except in the clock-tree stage
# With the 1.5 values the tree stage read the registers' clock 0.34 ns later, and the
# data stack's advance at global route fell 0.058 ns under its window (r33).
if {$layer_capacitance ne {} && ![info exists ::platform_wire_values]} {
    set lines [lmap line $lines {
        if {[regexp {^set_layer_rc -layer (\S+) -resistance (\S+) -capacitance} $line -> layer resistance]
            && [dict exists $layer_capacitance $layer]} {
            set line "set_layer_rc -layer $layer -resistance $resistance -capacitance [dict get $layer_capacitance $layer]"
        }
        set line
    }]
}
foreach {scene scale} $corner_capacitance {
    foreach line $lines {
        if {[regexp {^set_layer_rc -layer (\S+) -resistance (\S+) -capacitance (\S+)} $line -> layer resistance capacitance]} {
            set_layer_rc -corner $scene -layer $layer -resistance $resistance -capacitance [expr {$capacitance * $scale}]
        } elseif {[regexp {^set_wire_rc (-signal|-clock) -resistance (\S+) -capacitance (\S+)} $line -> kind resistance capacitance]} {
            set_wire_rc -corner $scene $kind -resistance $resistance -capacitance [expr {$capacitance * $scale}]
        }
    }
}
