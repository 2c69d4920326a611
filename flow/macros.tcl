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
set halo [expr {round($macro_halo * $dbu)}]
set srams {}
set keepouts {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend srams $inst
        set box [$inst getBBox]
        set keepout [list \
            [expr {max([$core xMin], [$box xMin] - $halo)}] [expr {max([$core yMin], [$box yMin] - $halo)}] \
            [expr {min([$core xMax], [$box xMax] + $halo)}] [expr {min([$core yMax], [$box yMax] + $halo)}]]
        lappend keepouts $keepout
        odb::dbBlockage_create $block {*}$keepout
    }
}

# Cut the rows at the keep-outs
# The kit flow's row cutter also drops the two rows that fit between the audio
# halos, so the rows are split here by the keep-out boxes alone.
set min_sites 10
set cut_rows 0
foreach row [$block getRows] {
    set row_box [$row getBBox]
    set blocked {}
    foreach keepout $keepouts {
        lassign $keepout kx0 ky0 kx1 ky1
        if {$ky0 < [$row_box yMax] && $ky1 > [$row_box yMin] && $kx0 < [$row_box xMax] && $kx1 > [$row_box xMin]} {
            lappend blocked [list $kx0 $kx1]
        }
    }
    if {$blocked eq {}} {
        continue
    }
    set site [$row getSite]
    set site_width [$site getWidth]
    set origin_x [$row_box xMin]
    set left $origin_x
    set segments {}
    foreach span [lsort -integer -index 0 $blocked] {
        lassign $span kx0 kx1
        lappend segments [list $left $kx0]
        set left [expr {max($left, $origin_x + int(ceil(($kx1 - $origin_x) / double($site_width))) * $site_width)}]
    }
    lappend segments [list $left [$row_box xMax]]
    set name [$row getName]
    set orient [$row getOrient]
    set y [$row_box yMin]
    odb::dbRow_destroy $row
    set piece 0
    foreach segment $segments {
        lassign $segment x0 x1
        set sites [expr {($x1 - $x0) / $site_width}]
        if {$sites >= $min_sites} {
            odb::dbRow_create $block ${name}_$piece $site $x0 $y $orient HORIZONTAL $sites $site_width
            incr piece
        }
    }
    incr cut_rows
}
puts "macros: $cut_rows rows cut at the SRAM keep-outs"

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
