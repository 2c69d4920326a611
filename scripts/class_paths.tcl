# Path classes at a core period

source [file join [file dirname [info script]] .. flow settings.tcl]

proc fail {reason} {
    puts "class paths: FAIL, $reason"
    exit 1
}

# Check the inputs before the session reads them
set corner $::env(CLASS_CORNER)
set database $::env(CLASS_DB)
set parasitics $::env(CLASS_PARASITICS)
set sdc $::env(CLASS_SDC)
set table_file $::env(CLASS_TABLE)
file delete $table_file
set inputs [list database $database constraints $sdc]
if {$parasitics eq "spef"} {
    set spef $::env(CLASS_SPEF)
    lappend inputs extraction $spef
} elseif {$parasitics ni {placement global_route}} {
    fail "unknown parasitics '$parasitics', expected spef, placement or global_route"
}
foreach {label file} $inputs {
    if {![file isfile $file] || [file size $file] == 0} {
        fail "no $label $file"
    }
}
puts "class paths: $database at $corner with [expr {$parasitics eq "spef" ? $spef : "wires estimated from the $parasitics"}] and $sdc"

# Read the libraries of this corner only
read_liberty $platform_dir/lib/sg13g2_stdcell_$::env(CLASS_CELL_CORNER).lib
foreach master $sram_masters {
    read_liberty $sram_dir/lib/${master}_$::env(CLASS_SRAM_CORNER).lib
}
read_db $database

# Scale the platform's wire capacitance to this corner, as the layout stages do
proc read_wires {} {
    global parasitics spef
    if {$parasitics eq "spef"} {
        read_spef $spef
    } else {
        estimate_parasitics [dict get {placement -placement global_route -global_routing} $parasitics]
    }
}
if {$parasitics ne "spef"} {
    set scale [dict get $corner_capacitance [expr {[string match slow* $corner] ? "slow" : "fast"}]]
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

# Read the constraints between two readings of the wires
# The port budgets are resolved on the clock arrivals when the SDC is read, and set_load
# reaches a net only if its wires are read or estimated after it.
read_wires
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
read_wires

# Find the memories of each stack
set stacks [dict create \
    instruction u_core.u_fetch.u_imem_bank*.u_macro \
    data u_core.u_data.u_dmem_bank*.u_macro \
    audio {u_mic.u_mic_buffer.u_macro u_rcv.u_rcv_buffer.u_macro}]
dict for {stack pattern} $stacks {
    set banks [get_cells -quiet $pattern]
    if {[llength $banks] == 0} {
        fail "no memory of the $stack stack matches $pattern"
    }
    dict set bank_cells $stack $banks
    dict set bank_clocks $stack [lmap bank $banks {get_pins [get_full_name $bank]/A_CLK}]
    puts "class paths: $stack stack [join [lmap bank $banks {get_full_name $bank}] {, }]"
}

# Return the pins of a stack's memories that match the names
proc bank_pins {stack names} {
    global bank_cells
    set pins {}
    foreach bank [dict get $bank_cells $stack] {
        foreach name $names {
            lappend pins {*}[get_pins -quiet [get_full_name $bank]/$name]
        }
    }
    if {[llength $pins] == 0} {
        fail "no pins $names on the $stack stack"
    }
    return $pins
}

# Return the registers that match the patterns
proc registers {patterns} {
    set cells {}
    foreach pattern $patterns {
        set found [get_cells -quiet $pattern]
        if {[llength $found] == 0} {
            fail "no register matches $pattern"
        }
        lappend cells {*}$found
    }
    return $cells
}

# Return the registers that match any of the patterns, where a layout holds only some of them
proc registers_any {patterns} {
    set cells {}
    foreach pattern $patterns {
        lappend cells {*}[get_cells -quiet $pattern]
    }
    if {[llength $cells] == 0} {
        fail "no register matches any of $patterns"
    }
    return $cells
}

# Return the enable pins of the clock gates
proc gate_enables {} {
    set pins {}
    foreach cell [get_cells -quiet *] {
        if {[string match sg13g2_*lgcp* [get_property $cell ref_name]]} {
            lappend pins {*}[get_pins -quiet [get_full_name $cell]/GATE]
        }
    }
    if {[llength $pins] == 0} {
        fail "no clock gate enable"
    }
    return $pins
}

# Classes: name, then the arguments that select their paths
set classes {}
foreach stack {instruction data audio} {
    set short [string index $stack 0]
    lappend classes "$short-in address" [list -to [bank_pins $stack {A_ADDR*}]]
    lappend classes "$short-in enables" [list -to [bank_pins $stack {A_MEN A_WEN A_REN}]]
    lappend classes "$short-in data" [list -to [bank_pins $stack {A_DIN*}]]
    lappend classes "$short-in mask" [list -to [bank_pins $stack {A_BM*}]]
    lappend classes "$short-in all" [list -to [bank_pins $stack {A_ADDR* A_MEN A_WEN A_REN A_DIN* A_BM*}]]
    lappend classes "$short-out all" [list -from [dict get $bank_clocks $stack]]
}
lappend classes "i-out fetch" [list -from [dict get $bank_clocks instruction] -to [registers u_core.u_fetch.bundle_q*]]
# A host read ends in the response register, or from release 1.5 on in a register in the stack's channel
lappend classes "i-out host" [list -from [dict get $bank_clocks instruction] -to [registers_any {u_agent.response_q* u_core.u_fetch.host_rdata_q*}]]
lappend classes "d-out load" [list -from [dict get $bank_clocks data] -to [registers {u_core.u_data.load_first_q* u_core.u_data.load_second_q*}]]
lappend classes "d-out dma" [list -from [dict get $bank_clocks data] -to [registers u_dma.*]]
lappend classes "d-out host" [list -from [dict get $bank_clocks data] -to [registers_any {u_agent.response_q* u_core.u_data.host_rdata_q*}]]
lappend classes "simd operands" [list -to [registers {u_core.u_simd.operand_a_e_q* u_core.u_simd.operand_b_e_q* u_core.u_simd.store_e_q*}]]
lappend classes "simd alu loop" [list -from [registers {u_core.u_simd.operand_a_e_q* u_core.u_simd.operand_b_e_q*}] \
    -to [registers {u_core.u_simd.alu_result_em_q* u_core.u_simd.operand_a_e_q* u_core.u_simd.operand_b_e_q*}]]
lappend classes "accumulate loop" [list -to [registers {u_core.u_simd.u_multiply.acc0_q* u_core.u_simd.u_multiply.acc1_q*}]]
lappend classes "multiply array" [list -to [registers {u_core.u_simd.u_multiply.product_sum_q* u_core.u_simd.u_multiply.product_carry_q*}]]
lappend classes "simd writeback" [list -to [registers {u_core.u_simd.result_mw_q* u_core.u_simd.load_copy_w_q* u_core.u_simd.u_regfile.gen_entry*}]]
lappend classes "scalar operands" [list -to [registers {u_core.operand_a_e_q* u_core.operand_b_e_q* u_core.operand_c_e_q*}]]
lappend classes "scalar result" [list -to [registers {u_core.result_m_q* u_core.result_w_q* u_core.register_data_m_q* u_core.register_data_w_q* u_core.u_regfile.g_entry*}]]
lappend classes "host read mux" [list -to [registers u_agent.response_q*]]
lappend classes "fetch control" [list -to [registers {u_core.u_fetch.* u_core.pc_q* u_core.pc_e_q* u_core.target_e_q*}]]
lappend classes "cordic" [list -to [registers u_cordic.*]]
lappend classes "dma" [list -to [registers u_dma.*]]
lappend classes "clock-gate enables" [list -to [gate_enables]]
lappend classes "reset" [list -from [concat [get_ports core_rst_n] [registers u_core_reset.u_sync.stage2*]]]
lappend classes "ports in" [list -from [all_inputs]]
lappend classes "ports out" [list -to [all_outputs]]
lappend classes "all" {}

# Time each class
set table [open $table_file w]
foreach check {setup hold} {
    set delay [expr {$check eq "setup" ? "max" : "min"}]
    foreach {name arguments} $classes {
        set paths [find_timing_paths {*}$arguments -path_delay $delay -group_path_count 1000000 \
                       -endpoint_path_count 1 -slack_max 0.0 -sort_by_slack]
        set count [llength $paths]
        set total 0.0
        foreach path $paths {
            set total [expr {$total + [get_property $path slack]}]
        }
        set worst [find_timing_paths {*}$arguments -path_delay $delay -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
        if {[llength $worst] == 0} {
            fail "class $name has no constrained $check path"
        }
        set worst [lindex $worst 0]
        set slack [get_property $worst slack]
        if {![string is double -strict $slack]} {
            fail "class $name has an unconstrained worst $check path"
        }
        set start [get_full_name [get_property $worst startpoint]]
        set end [get_full_name [get_property $worst endpoint]]
        puts $table [join [list $name $check $corner [format %.3f $slack] [format %.3f $total] $count $start $end] \t]
        puts "class paths: $name $check $corner WNS [format %.3f $slack] TNS [format %.3f $total] on $count endpoints, $start to $end"
    }
}

# Return the mean of the early and late clock arrival at a pin
proc clock_arrival {pin} {
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late]} {
        fail "no clock arrival at [get_full_name $pin]"
    }
    return [expr {($early + $late) / 2.0}]
}

# Measure each stack's advance against the mean arrival of the flops that launch into it
dict for {stack banks} $bank_cells {
    set inputs [bank_pins $stack {A_ADDR* A_MEN A_WEN A_REN A_DIN* A_BM*}]
    set flops {}
    foreach start [get_fanin -to $inputs -startpoints_only -flat] {
        if {[catch {get_property $start instance} inst] || $inst eq "" || [get_property $inst is_macro]} {
            continue
        }
        lappend flops {*}[get_pins -quiet -of_objects $inst -filter "is_register_clock == 1"]
    }
    set flops [lsort -unique $flops]
    if {[llength $flops] == 0} {
        fail "no flop launches into the $stack stack"
    }
    set mean [expr {[tcl::mathop::+ {*}[lmap pin $flops {clock_arrival $pin}]] / [llength $flops]}]
    foreach bank $banks {
        set arrival [clock_arrival [get_pins [get_full_name $bank]/A_CLK]]
        set advance [expr {$mean - $arrival}]
        puts $table [join [list "advance $stack" [get_full_name $bank] $corner [format %.3f $advance] \
            [format %.3f $arrival] [llength $flops] - -] \t]
        puts "class paths: $stack [get_full_name $bank] A_CLK at [format %.3f $arrival] ns, [format %.3f $advance] ns ahead of [llength $flops] launching flops"
    }
}
close $table
