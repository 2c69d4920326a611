# Worst slack into named registers

source [file join [file dirname [info script]] corner_session.tcl]

# Write the worst setup and hold slack into the D pins of each register group
set check $::env(SLACK_CHECK)
set delay [expr {$check eq "setup" ? "max" : "min"}]
set table [open $::env(SLACK_TABLE) w]
foreach pattern $::env(SLACK_REGISTERS) {
    set pins [get_pins -quiet $pattern/D]
    if {[llength $pins] == 0} {
        puts $table [join [list $pattern $check $corner absent - -] \t]
        puts "register slack: $pattern $check $corner absent from this layout"
        continue
    }
    set path [lindex [find_timing_paths -to $pins -path_delay $delay -group_path_count 1] 0]
    set slack [get_property $path slack]
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name [get_property $path endpoint]]
    puts $table [join [list $pattern $check $corner [format %.3f $slack] $start $end] \t]
    puts "register slack: $pattern $check $corner [format %.3f $slack] from $start"
}
# Write the worst slack out of each register group that starts paths
if {[info exists ::env(SLACK_FROM)]} {
    foreach pattern $::env(SLACK_FROM) {
        set pins [get_pins -quiet $pattern/CLK]
        if {[llength $pins] == 0} {
            puts $table [join [list from:$pattern $check $corner absent - -] \t]
            puts "register slack: from $pattern $check $corner absent from this layout"
            continue
        }
        set path [lindex [find_timing_paths -from $pins -path_delay $delay -group_path_count 1] 0]
        set slack [get_property $path slack]
        set start [get_full_name [get_property $path startpoint]]
        set end [get_full_name [get_property $path endpoint]]
        puts $table [join [list from:$pattern $check $corner [format %.3f $slack] $start $end] \t]
        puts "register slack: from $pattern $check $corner [format %.3f $slack] to $end"
    }
}
close $table
