# Global placement

source [file join [file dirname [info script]] load.tcl]
read_db $results/scan_stitch.odb
source [file join [file dirname [info script]] timing.tcl]

# Hold the listed groups of flops in their regions
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set regions {}
foreach {name pattern box} $placement_regions {
    set region [odb::dbRegion_create $block $name]
    $region setRegionType INCLUSIVE
    lassign $box x0 y0 x1 y1
    odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
        [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
    set group [odb::dbGroup_create $region $name]
    set members 0
    foreach inst [$block getInsts] {
        if {[string match $pattern [$inst getName]]} {
            $group addInst $inst
            incr members
        }
    }
    if {$members == 0} {
        error "global place: region $name holds no instance of $pattern"
    }
    puts "global place: region $name holds $members flops"
    lappend regions $region $group
}

# Place for timing, then mend slew, capacitance and fanout
# The fanout limit also gives the scan enable its buffer tree.
global_placement -timing_driven -density $place_density
estimate_parasitics -placement
repair_design

# Release the regions, so that the later stages see none
foreach {region group} $regions {
    odb::dbGroup_destroy $group
    odb::dbRegion_destroy $region
}

# Report timing and area
report_worst_slack -max -digits 3
report_tns -digits 3
report_design_area

write_db $results/global_place.odb
write_def $results/global_place.def
