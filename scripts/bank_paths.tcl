# Instruction bank path classes

source [file join [file dirname [info script]] .. flow settings.tcl]

proc fail {reason} {
    puts "bank paths: FAIL, $reason"
    exit 1
}

# Check the inputs before the session reads them
set corner $::env(BANK_CORNER)
set database $::env(BANK_DB)
set parasitics $::env(BANK_PARASITICS)
set sdc $::env(BANK_SDC)
set table_file $::env(BANK_TABLE)
file delete $table_file
if {![file isfile $database] || [file size $database] == 0} {
    fail "no database $database"
}
if {![file isfile $sdc]} {
    fail "no constraints $sdc"
}
if {$parasitics eq "spef"} {
    set spef $::env(BANK_SPEF)
    if {![file isfile $spef] || [file size $spef] == 0} {
        fail "no extraction $spef for corner $corner"
    }
    puts "bank paths: $database at $corner with $spef"
} elseif {$parasitics in {placement global_route}} {
    puts "bank paths: $database at $corner with wires estimated from the $parasitics"
} else {
    fail "unknown parasitics '$parasitics', expected spef, placement or global_route"
}

# Read the libraries of this corner only
# The 1024x64 master is read too, since a 2.0 database holds it and settings.tcl lists the 1.x masters.
read_liberty $platform_dir/lib/sg13g2_stdcell_$::env(BANK_CELL_CORNER).lib
set bank_masters [lsort -unique [concat $sram_masters RM_IHPSG13_1P_1024x64_c2_bm_bist]]
foreach master $bank_masters {
    read_liberty $sram_dir/lib/${master}_$::env(BANK_SRAM_CORNER).lib
}
read_db $database

# Set the wires, then read the constraints between two readings of them
# The port budgets are resolved on the clock arrivals when the SDC is read, and set_load reaches
# a net only if its wires are read or estimated after it.
set corner_kind [expr {[string match slow* $corner] ? "slow" : "fast"}]
proc read_wires {} {
    global parasitics spef
    if {$parasitics eq "spef"} {
        read_spef $spef
    } else {
        estimate_parasitics [dict get {placement -placement global_route -global_routing} $parasitics]
    }
}
if {$parasitics ne "spef"} {
    # Scale the platform's wire capacitance to this corner, as the layout stages do
    set scale [dict get $corner_capacitance $corner_kind]
    set values [open $platform_dir/setRC.tcl]
    foreach line [split [read $values] \n] {
        if {[regexp {^set_layer_rc -layer (\S+) -resistance (\S+) -capacitance (\S+)} $line -> layer resistance capacitance]} {
            set_layer_rc -layer $layer -resistance $resistance -capacitance [expr {$capacitance * $scale}]
        } elseif {[regexp {^set_wire_rc (-signal|-clock) -resistance (\S+) -capacitance (\S+)} $line -> kind resistance capacitance]} {
            set_wire_rc $kind -resistance $resistance -capacitance [expr {$capacitance * $scale}]
        }
    }
    close $values
}
read_wires
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
read_wires

# Find the banks and the registers of each class
set imem_pattern $::env(BANK_IMEM)
set dmem_pattern $::env(BANK_DMEM)
set imem_banks [get_cells -quiet $imem_pattern]
set dmem_banks [get_cells -quiet $dmem_pattern]
if {[llength $imem_banks] == 0} {
    fail "no instruction bank matches $imem_pattern"
}
if {[llength $dmem_banks] == 0} {
    fail "no data bank matches $dmem_pattern"
}
foreach bank $imem_banks {
    puts "bank paths: instruction bank [get_full_name $bank] ([get_property $bank ref_name])"
}

set bank_inputs {}
foreach bank $imem_banks {
    foreach name {A_ADDR* A_MEN A_WEN A_REN A_DIN* A_BM*} {
        lappend bank_inputs {*}[get_pins -quiet [get_full_name $bank]/$name]
    }
}
set imem_outputs {}
foreach bank $imem_banks {
    lappend imem_outputs {*}[get_pins -quiet [get_full_name $bank]/A_DOUT*]
}
set dmem_outputs {}
foreach bank $dmem_banks {
    lappend dmem_outputs {*}[get_pins -quiet [get_full_name $bank]/A_DOUT*]
}
set bundle_pins [get_pins -quiet $::env(BANK_BUNDLE)/D]
set response_pins [get_pins -quiet $::env(BANK_RESPONSE)/D]
foreach {label pins} [list "bank inputs" $bank_inputs "instruction read data" $imem_outputs \
                          "data read data" $dmem_outputs "bundle register" $bundle_pins "host response register" $response_pins] {
    if {[llength $pins] == 0} {
        fail "no pins for the $label"
    }
    puts "bank paths: [llength $pins] pins for the $label"
}

# Return the worst constrained path of a class, or fail on an empty class
proc worst_path {class check args} {
    set delay [expr {$check eq "setup" ? "max" : "min"}]
    set worst {}
    foreach path [find_timing_paths {*}$args -path_delay $delay -group_path_count 1 -endpoint_path_count 1] {
        if {$worst eq "" || [get_property $path slack] < [get_property $worst slack]} {
            set worst $path
        }
    }
    if {$worst eq ""} {
        fail "class $class has no constrained $check path"
    }
    return $worst
}

set table [open $table_file w]
proc record {class check path} {
    global table corner
    set slack [format %.3f [get_property $path slack]]
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name [get_property $path endpoint]]
    puts $table [join [list $class $check $corner $slack $start $end] \t]
    puts "bank paths: $class $check $corner $slack from $start to $end"
}

# Time each class
foreach check {setup hold} {
    set delay [expr {$check eq "setup" ? "max" : "min"}]
    record F1 $check [worst_path F1 $check -to $bank_inputs]
    record F2 $check [worst_path F2 $check -through $imem_outputs -to $bundle_pins]
    record H $check [worst_path H $check -through $imem_outputs -to $response_pins]
    set any_bank [worst_path host $check -through [concat $imem_outputs $dmem_outputs] -to $response_pins]
    record host $check $any_bank
    record host-all $check [worst_path host-all $check -to $response_pins]

    # List the registers that start the worst path into each bank input
    set starts {}
    foreach path [find_timing_paths -to $bank_inputs -path_delay $delay -group_path_count [llength $bank_inputs] \
                      -endpoint_path_count 1] {
        set register [get_full_name [get_property [get_property $path startpoint] instance]]
        regsub {\[\d+\].*$|\$_.*$} $register {} register
        set slack [get_property $path slack]
        if {![dict exists $starts $register] || $slack < [lindex [dict get $starts $register] 0]} {
            dict set starts $register [list $slack [expr {[dict exists $starts $register] ? [lindex [dict get $starts $register] 1] + 1 : 1}]]
        } else {
            dict set starts $register [list [lindex [dict get $starts $register] 0] [expr {[lindex [dict get $starts $register] 1] + 1}]]
        }
    }
    if {[dict size $starts] == 0} {
        fail "class F1 has no $check start points"
    }

    # Time the named start groups into the bank inputs, the next-PC select and the E-stage redirect among them
    foreach pattern $::env(BANK_STARTS) {
        set clocks [get_pins -quiet $pattern/CLK]
        if {[llength $clocks] == 0} {
            fail "no register matches the start group $pattern"
        }
        set path [worst_path "F1 from $pattern" $check -from $clocks -to $bank_inputs]
        puts $table [join [list F1-from $check $corner [format %.3f [get_property $path slack]] $pattern \
            [get_full_name [get_property $path endpoint]]] \t]
        puts "bank paths: F1 $check $corner from $pattern [format %.3f [get_property $path slack]] to [get_full_name [get_property $path endpoint]]"
    }
    set ranked [lsort -real -index 1 [lmap {register entry} $starts {list $register [lindex $entry 0] [lindex $entry 1]}]]
    foreach entry [lrange $ranked 0 5] {
        lassign $entry register slack count
        puts $table [join [list F1-start $check $corner [format %.3f $slack] $register "$count inputs"] \t]
        puts "bank paths: F1 $check $corner start $register [format %.3f $slack] on $count of its worst inputs"
    }
}

# Return the mean of the early and late clock arrival at a pin
proc clock_arrival {name} {
    set pin [get_pins $name]
    if {[llength [get_property $pin clocks]] == 0} {
        fail "no clock reaches $name"
    }
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late]} {
        fail "no arrival at $name"
    }
    return [expr {($early + $late) / 2.0}]
}

# Measure the advance of the instruction banks on the mean arrival of their launching flops
set flops {}
foreach start [get_fanin -to $bank_inputs -startpoints_only -flat] {
    if {[catch {get_property $start instance} inst] || $inst eq "" || [get_property $inst is_macro]} {
        continue
    }
    lappend flops {*}[lmap pin [get_pins -quiet -of_objects $inst -filter "is_register_clock == 1"] {get_full_name $pin}]
}
set flops [lsort -unique $flops]
if {[llength $flops] == 0} {
    fail "no flop launches into the instruction banks"
}
set mean [expr {[tcl::mathop::+ {*}[lmap pin $flops {clock_arrival $pin}]] / [llength $flops]}]
puts $table [join [list flops arrival $corner [format %.3f $mean] "[llength $flops] launching flops" -] \t]
puts "bank paths: [llength $flops] launching flops, mean clock arrival [format %.3f $mean] ns at $corner"
foreach bank $imem_banks {
    set pin [get_full_name $bank]/A_CLK
    set arrival [clock_arrival $pin]
    set advance [expr {$mean - $arrival}]
    set slew [get_property [get_pins $pin] slew_max]
    puts $table [join [list advance [get_full_name $bank] $corner [format %.3f $advance] "A_CLK at [format %.3f $arrival]" "slew [format %.3f $slew]"] \t]
    puts "bank paths: [get_full_name $bank] A_CLK at [format %.3f $arrival] ns, [format %.3f $advance] ns ahead, slew [format %.3f $slew] ns"
}

# Report the load on the read data of the instruction banks
set loads {}
foreach pin $imem_outputs {
    set net [get_nets -quiet -of_objects $pin]
    if {[llength $net] == 0} {
        continue
    }
    with_output_to_variable text {report_net -digits 4 $net}
    if {![regexp {Total capacitance: ([0-9.]+)(-([0-9.]+))?} $text -> least - most]} {
        fail "no capacitance for the net of [get_full_name $pin]"
    }
    lappend loads [expr {$most eq "" ? $least : $most}]
}
if {[llength $loads] == 0} {
    fail "the read data of the instruction banks drive no net"
}
set loads [lsort -real $loads]
puts $table [join [list load A_DOUT $corner [lindex $loads end] "[llength $loads] nets" "least [lindex $loads 0]"] \t]
puts "bank paths: read data loads [lindex $loads 0] to [lindex $loads end] pF on [llength $loads] nets"

# Show the worst read path into the bundle register
report_checks -path_delay max -through $imem_outputs -to $bundle_pins -fields {slew cap} -digits 4

close $table
