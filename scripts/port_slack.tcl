# Worst slack at each port group

source [file join [file dirname [info script]] corner_session.tcl]

source [file join [file dirname [info script]] port_groups.tcl]

# Write the worst setup and hold slack of each group, or none
set table [open $::env(SLACK_TABLE) w]
puts $table "# mode $::env(VIEW_MODE) corner $corner sdc $::env(VIEW_SDC)"
foreach {name side clock patterns} $port_groups {
    foreach {check delay} {setup max hold min} {
        set worst none
        set endpoint -
        foreach path [find_timing_paths -$side [get_ports $patterns] -path_delay $delay -group_path_count 1] {
            set slack [get_property $path slack]
            if {$worst eq "none" || $slack < $worst} {
                set worst $slack
                set endpoint [get_full_name [get_property $path [expr {$side eq "from" ? "endpoint" : "startpoint"}]]]
            }
        }
        puts $table [join [list $name $check $worst $endpoint] \t]
        puts "port slack: $::env(VIEW_MODE) $corner $name $check $worst"
    }
}
close $table
