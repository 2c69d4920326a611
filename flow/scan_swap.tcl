# Scan flop substitution

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm $scan_enable_port] getNet]

proc driver_master {net} {
    foreach pin [$net getITerms] {
        if {[$pin isOutputSignal]} {
            return [[[$pin getInst] getMaster] getName]
        }
    }
    return port
}

# Find the test enable on the clock gates of the RTL
set test_enables {}
foreach inst [$block getInsts] {
    if {[$inst findITerm GCLK] ne "NULL" && [$inst findITerm SCE] ne "NULL"} {
        set net [[$inst findITerm SCE] getNet]
        if {$net eq "NULL" || [string match *tie* [driver_master $net]]} {
            error "[$inst getName]: clock gate without a test enable"
        }
        lappend test_enables $net
    }
}
set test_enables [lsort -unique $test_enables]
if {[llength $test_enables] != 1} {
    error "clock gates use [llength $test_enables] test enable nets, one expected"
}
set test_enable [lindex $test_enables 0]
puts "scan swap: test enable net [$test_enable getName]"

# Replace flops and plain clock gates by their scan twins
# The twins have more pins, so odb refuses a master swap: each cell is rebuilt under its own name.
set flops 0
set gates 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master findMTerm CLK] eq "NULL" || [$master findMTerm SCE] ne "NULL"} {
        continue
    }
    set twin [$db findMaster [regsub {^sg13g2_} [$master getName] sg13g2_s]]
    if {$twin eq "NULL"} {
        error "[$inst getName]: [$master getName] has no scan twin"
    }
    set name [$inst getName]
    set scan_inst [odb::dbInst_create $block $twin ${name}_scan]
    foreach pin [$inst getITerms] {
        set net [$pin getNet]
        if {$net ne "NULL"} {
            [$scan_inst findITerm [[$pin getMTerm] getName]] connect $net
        }
    }
    odb::dbInst_destroy $inst
    $scan_inst rename $name
    if {[$scan_inst findITerm GCLK] ne "NULL"} {
        [$scan_inst findITerm SCE] connect $test_enable
        incr gates
    } else {
        [$scan_inst findITerm SCE] connect $scan_enable
        incr flops
    }
}
puts "scan swap: $flops flops and $gates clock gates swapped"
