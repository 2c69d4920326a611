# Macro placement

source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] macro_plan.tcl]
read_db $results/floorplan.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_box [list [expr {[$core xMin] / double($dbu)}] [expr {[$core yMin] / double($dbu)}] \
                   [expr {[$core xMax] / double($dbu)}] [expr {[$core yMax] / double($dbu)}]]

# Place the SRAMs by the plan and fix them
foreach {name place} [plan_macros $core_box] {
    lassign $place x y orientation
    set inst [$block findInst $name]
    $inst setOrient $orientation
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    puts [format "macros: %-36s %-2s at (%8.2f %8.2f) to (%8.2f %8.2f)" $name $orientation \
        [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
        [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}

# Keep the halo around every SRAM free of rows and cells
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width 10
set halo [expr {round($macro_halo * $dbu)}]
set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend srams $inst
        set box [$inst getBBox]
        odb::dbBlockage_create $block \
            [expr {max([$core xMin], [$box xMin] - $halo)}] [expr {max([$core yMin], [$box yMin] - $halo)}] \
            [expr {min([$core xMax], [$box xMax] + $halo)}] [expr {min([$core yMax], [$box yMax] + $halo)}]
    }
}

# Soft-block the mouths of the channels between stacked SRAMs
# Only the first stretch of each mouth is blocked, so the bank logic can still sit inside the channel.
set depth [expr {round($mouth_blockage_depth * $dbu)}]
set mouths 0
foreach lower $srams {
    foreach upper $srams {
        set low [$lower getBBox]
        set high [$upper getBBox]
        if {[$low xMin] != [$high xMin] || [$high yMin] <= [$low yMax]
            || [$high yMin] - [$low yMax] > 100 * $dbu} {
            continue
        }
        set channel_bottom [expr {[$low yMax] + $halo}]
        set channel_top [expr {[$high yMin] - $halo}]
        foreach {left right} [list [$low xMin] [expr {[$low xMin] + $depth}] [expr {[$low xMax] - $depth}] [$low xMax]] {
            if {$left <= [$core xMin]} {
                continue
            }
            set blockage [odb::dbBlockage_create $block $left $channel_bottom $right $channel_top]
            $blockage setSoft
            incr mouths
        }
    }
}
puts "macros: [llength $srams] SRAMs placed, $mouths channel mouths soft-blocked"

write_db $results/macros.odb
write_def $results/macros.def
