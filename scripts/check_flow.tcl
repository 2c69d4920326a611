# Flow checks on the placed design

source [file join [file dirname [info script]] .. flow load.tcl]
read_db $::env(CHECKED_ODB)
set sdc_file $::env(CHECKED_SDC)
puts "check flow: $::env(CHECKED_ODB) with $sdc_file"

set block [ord::get_db_block]
set failures 0

proc result {item passed detail} {
    global failures
    if {$passed} {
        puts "check flow: pass  $item: $detail"
    } else {
        puts "check flow: FAIL  $item: $detail"
        incr failures
    }
}

# Return the lines of a report that are warnings or errors
proc complaints {report} {
    set lines {}
    foreach line [split $report \n] {
        if {[regexp -nocase {warning|error|not found} $line]} {
            lappend lines [string trim $line]
        }
    }
    return $lines
}

# Read the constraints, stopping at the first command that fails
# A name that matches nothing only warns while the file is read, so every warning counts as a failure.
set ::sta_continue_on_error 0
if {[catch {tee -quiet -variable sdc_report [list read_sdc $sdc_file]} message]} {
    result "constraints" 0 "reading $sdc_file stopped: $message"
    puts "check flow: FAILED, the constraints could not be read"
    exit 1
}
set sdc_complaints [complaints $sdc_report]
foreach line $sdc_complaints {
    puts "check flow:   $line"
}
result "constraints" [expr {[llength $sdc_complaints] == 0}] \
    "[llength $sdc_complaints] warnings or errors while reading [file tail $sdc_file]"

# Find untimed endpoints, unclocked registers and loose generated clocks
tee -quiet -variable setup_report {check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks}
set section ""
set untimed {}
set other_gaps {}
foreach line [split $setup_report \n] {
    if {[string match "Warning:*" $line]} {
        set section $line
        if {![string match "*unconstrained endpoint*" $line]} {
            lappend other_gaps [string trim $line]
        }
    } elseif {[string trim $line] ne "" && [string match "*unconstrained endpoint*" $section]} {
        lappend untimed [string trim $line]
    } elseif {[string trim $line] ne ""} {
        lappend other_gaps "  [string trim $line]"
    }
}

# Accept an endpoint that a path delay alone constrains
# The setup check lists endpoints that no clock times, though a set_max_delay from an unclocked port
# times them, as on the first stage of the reset synchronizer.
set unconstrained {}
foreach name $untimed {
    set pins [get_pins -quiet $name]
    if {[llength $pins] == 0} {
        set pins [get_ports -quiet $name]
    }
    if {[llength $pins] == 0} {
        lappend unconstrained "$name (not found again)"
    } elseif {[llength [find_timing_paths -to $pins -path_delay max]] == 0} {
        lappend unconstrained $name
    } else {
        puts "check flow:   $name is timed by a path delay alone"
    }
}
result "endpoints" [expr {[llength $unconstrained] == 0}] \
    [string trim "[llength $untimed] without a clock check, [llength $unconstrained] untimed [lrange $unconstrained 0 9]"]
foreach line $other_gaps {
    puts "check flow:   $line"
}
result "clocks" [expr {[llength $other_gaps] == 0}] "[llength $other_gaps] lines on unclocked registers or generated clocks"

# Check the legality of the placement
result "placement" [expr {![catch {check_placement -verbose} message]}] \
    [expr {$message eq "" ? "legal" : $message}]

# Check every SRAM is fixed inside the core and clear of the others
set core [$block getCoreArea]
set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend srams $inst
    }
}
foreach inst $srams {
    set box [$inst getBBox]
    set inside [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin]
        && [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}]
    set fixed [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}]
    set overlaps {}
    foreach other $srams {
        set other_box [$other getBBox]
        if {$other ne $inst && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
            && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            lappend overlaps [$other getName]
        }
    }
    result "macro [$inst getName]" [expr {$inside && $fixed && [llength $overlaps] == 0}] \
        "[$inst getPlacementStatus], [expr {$inside ? "inside" : "outside"}] the core, overlaps: [expr {[llength $overlaps] ? $overlaps : "none"}]"
}
result "macro count" [expr {[llength $srams] > 0}] "[llength $srams] SRAMs"

# Check every supply pin is on its net
set open_pins {}
set supply_pins 0
foreach inst [$block getInsts] {
    foreach pin [$inst getITerms] {
        set type [[$pin getMTerm] getSigType]
        if {$type ni {POWER GROUND}} {
            continue
        }
        incr supply_pins
        set net [$pin getNet]
        set wanted [expr {$type eq "POWER" ? $power_net : $ground_net}]
        if {$net eq "NULL" || [$net getName] ne $wanted} {
            lappend open_pins "[$inst getName]/[[$pin getMTerm] getName]"
        }
    }
}
result "supply pins" [expr {$supply_pins > 0 && [llength $open_pins] == 0}] \
    [string trim "$supply_pins pins, [llength $open_pins] off their net [lrange $open_pins 0 9]"]

# Check that each supply grid reaches every pin of its net
foreach net [list $power_net $ground_net] {
    set failed [catch {check_power_grid -net $net} connected]
    result "grid $net" [expr {!$failed && $connected == 1}] [expr {$failed ? $connected : "connected"}]
}

puts "check flow: [expr {$failures ? "FAILED, $failures items" : "passed"}] for [file tail $sdc_file]"
exit [expr {$failures ? 1 : 0}]
