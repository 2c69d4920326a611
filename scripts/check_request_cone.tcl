# Request cone of the bus bridge

set reset_port fabric_rst_n
set flop_pattern {^u_bridge[./]request_q($|[^A-Za-z0-9_]|_reg)}
set gate_pattern {^u_bridge[./]u_hold_gate($|[./])}

proc fail {reason} {
    puts "request cone: FAIL, $reason"
    exit 1
}

# Read the libraries and the netlist
foreach name {CHECKED_NETLIST CHECKED_TOP} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not set"
    }
}
set netlist $::env(CHECKED_NETLIST)
set top $::env(CHECKED_TOP)
if {![file isfile $netlist] || [file size $netlist] == 0} {
    fail "no netlist $netlist"
}
if {[catch {source [file join [file dirname [info script]] .. flow load.tcl]} message]} {
    fail "the libraries could not be read: $message"
}
puts "request cone: $netlist, top $top"
if {[catch {read_verilog $netlist; link_design $top} message]} {
    fail "the netlist could not be linked: $message"
}
set cells [get_cells -quiet -hierarchical *]
if {[llength $cells] == 0} {
    fail "the netlist has no instances"
}
if {[llength [get_ports -quiet $reset_port]] != 1} {
    fail "the netlist has no port $reset_port"
}

# Return the group of a cell in its Liberty file
# The groups of ff, latch and pin are found inside it with plain patterns, so a
# cell whose group cannot be cut out ends the check.
proc liberty_group {lib_cell} {
    global liberty_text liberty_groups
    set name [get_name $lib_cell]
    if {[info exists liberty_groups($name)]} {
        return $liberty_groups($name)
    }
    set file [get_property $lib_cell filename]
    if {![info exists liberty_text($file)]} {
        if {[catch {open $file} handle]} {
            fail "cannot read the Liberty file $file of $name"
        }
        set liberty_text($file) [read $handle]
        close $handle
    }
    set text $liberty_text($file)
    set header {\mcell\s*\(\s*"?}
    append header [regsub -all {\W} $name {\\&}] {"?\s*\)\s*\{}
    if {![regexp -indices $header $text match]} {
        fail "no group of $name in $file"
    }
    set start [lindex $match 1]
    set depth 0
    set end -1
    foreach brace [regexp -all -indices -inline {[{}]} [string range $text $start end]] {
        set position [expr {$start + [lindex $brace 0]}]
        if {[string index $text $position] eq "\{"} {
            incr depth
        } else {
            incr depth -1
        }
        if {$depth == 0} {
            set end $position
            break
        }
    }
    if {$end < 0} {
        fail "the group of $name in $file does not close"
    }
    set liberty_groups($name) [string range $text $start $end]
    return $liberty_groups($name)
}

# Return the storage group of a register cell, ff or latch
proc storage_group {lib_cell} {
    set groups [regexp -all -inline {\m(?:ff|latch|ff_bank|latch_bank)\s*\([^)]*\)\s*\{[^{}]*\}} [liberty_group $lib_cell]]
    if {[llength $groups] != 1} {
        fail "[get_name $lib_cell] has [llength $groups] ff or latch groups, where exactly one is read"
    }
    return [lindex $groups 0]
}

# Return the pins named in the attributes of a storage group
proc group_pins {group attributes} {
    set pins {}
    foreach attribute $attributes {
        foreach {match expression} [regexp -all -inline "\\m$attribute\\s*:\\s*\"(\[^\"\]*)\"" $group] {
            foreach pin [regexp -all -inline {[A-Za-z_][A-Za-z0-9_]*} $expression] {
                if {$pin ni $pins} {
                    lappend pins $pin
                }
            }
        }
    }
    return $pins
}

# Return the pins of a cell that carry a Liberty attribute set true
proc flagged_pins {lib_cell attribute} {
    set group [liberty_group $lib_cell]
    set headers [regexp -all -indices -inline {\mpin\s*\(\s*"?([A-Za-z_][A-Za-z0-9_]*)"?\s*\)\s*\{} $group]
    set pins {}
    foreach flag [regexp -all -indices -inline "\\m$attribute\\s*:\\s*\"?true\"?" $group] {
        set owner ""
        foreach {header name} $headers {
            if {[lindex $header 0] < [lindex $flag 0]} {
                set owner [string range $group {*}$name]
            }
        }
        if {$owner eq ""} {
            fail "$attribute of [get_name $lib_cell] stands outside a pin group"
        }
        lappend pins $owner
    }
    return $pins
}

# Return the pin of an instance by its library pin name
proc instance_pin {inst name} {
    foreach pin [get_pins -quiet -of_objects $inst] {
        if {[get_property $pin name] eq $name} {
            return $pin
        }
    }
    fail "[get_full_name $inst] has no pin $name"
}

# Return the asynchronous set and reset pins of a register
proc async_pins {inst} {
    set pins {}
    foreach name [group_pins [storage_group [get_property $inst liberty_cell]] {clear preset}] {
        lappend pins [instance_pin $inst $name]
    }
    return $pins
}

# Return the register or port through which the bus reset reaches a pin without a clock edge
# The walk goes back through every logic arc, and on through the set and reset pins of each
# register it meets, since a reset synchronizer that asserts at once passes the bus reset on.
proc reset_route {pin} {
    global reset_port reset_routes
    set key [get_full_name $pin]
    if {[info exists reset_routes($key)]} {
        return $reset_routes($key)
    }
    set reset_routes($key) ""
    foreach start [get_fanin -to $pin -flat -startpoints_only -trace_arcs all] {
        if {[get_property $start is_port]} {
            if {[get_full_name $start] eq $reset_port} {
                set reset_routes($key) $reset_port
                break
            }
        } elseif {[get_property $start is_register_clock]} {
            set register [get_property $start instance]
            foreach async [async_pins $register] {
                if {[reset_route $async] ne ""} {
                    set reset_routes($key) "$reset_port through [get_full_name $register]"
                    break
                }
            }
            if {$reset_routes($key) ne ""} {
                break
            }
        }
    }
    return $reset_routes($key)
}

# Find the two samplers by name
set flops {}
set gates {}
foreach inst $cells {
    set name [get_full_name $inst]
    if {[regexp $flop_pattern $name] && [get_property $inst is_sequential] && ![get_property $inst is_clock_gate]} {
        lappend flops $inst
    }
    if {[regexp $gate_pattern $name] && [get_property $inst is_clock_gate]} {
        lappend gates $inst
    }
}
if {[llength $flops] != 1} {
    fail "[llength $flops] registers match $flop_pattern, where exactly one implements request_q"
}
if {[llength $gates] != 1} {
    fail "[llength $gates] clock gates match $gate_pattern, where exactly one implements u_hold_gate"
}

# Take the sampled pins from the Liberty functions
# The flop samples the pins of its next state, and the gate's enable latch samples its
# enable and test pins, since either one opens the gate.
set flop [lindex $flops 0]
set gate [lindex $gates 0]
set flop_pins [group_pins [storage_group [get_property $flop liberty_cell]] {next_state}]
set gate_cell [get_property $gate liberty_cell]
set gate_pins [concat [flagged_pins $gate_cell clock_gate_enable_pin] [flagged_pins $gate_cell clock_gate_test_pin]]
if {[llength $flop_pins] == 0} {
    fail "[get_name [get_property $flop liberty_cell]] has no next state"
}
if {[llength [flagged_pins $gate_cell clock_gate_enable_pin]] != 1} {
    fail "[get_name $gate_cell] has no single enable pin"
}

# Collect the startpoints of each sampler and the registers among them that the bus reset clears
set total 0
foreach {kind inst names} [list flop $flop $flop_pins gate $gate $gate_pins] {
    puts "request cone: $kind sampler [get_full_name $inst] ([get_name [get_property $inst liberty_cell]]), pins $names"
    set starts {}
    foreach name $names {
        foreach start [get_fanin -to [instance_pin $inst $name] -flat -startpoints_only -trace_arcs all] {
            if {$start ni $starts} {
                lappend starts $start
            }
        }
    }
    if {[llength $starts] == 0} {
        fail "the $kind sampler has no startpoints"
    }
    set registers 0
    set ports {}
    set found {}
    foreach start $starts {
        set start_name [get_full_name $start]
        if {[get_property $start is_port]} {
            lappend ports $start_name
            if {$start_name eq $reset_port} {
                lappend found "port $reset_port itself"
            }
            continue
        }
        set register [get_property $start instance]
        if {![get_property $start is_register_clock]} {
            if {[llength [get_pins -quiet -of_objects $register -filter "direction == input"]] == 0} {
                continue
            }
            fail "startpoint $start_name of the $kind sampler is neither a port, a register nor a constant"
        }
        incr registers
        foreach async [async_pins $register] {
            set route [reset_route $async]
            if {$route ne ""} {
                lappend found "[get_full_name $register] [get_property $async name] from $route"
            }
        }
    }
    puts "request cone:   [llength $starts] startpoints, $registers of them registers, ports: [expr {[llength $ports] ? [join $ports {, }] : "none"}]"
    foreach line $found {
        puts "request cone:   asynchronously reset: $line"
    }
    puts "request cone:   [llength $found] asynchronously reset startpoints"
    incr total [llength $found]
}

if {$total > 0} {
    puts "request cone: FAIL $total asynchronously reset startpoints"
    exit 1
}
puts "request cone: PASS"
exit 0
