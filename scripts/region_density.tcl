# Region densities of a placed database

source [file join [file dirname [info script]] .. flow load.tcl]
source [file join [file dirname [info script]] .. flow macro_plan.tcl]
set stage $::env(DENSITY_STAGE)
if {![file isfile $results/$stage.odb]} {
    puts "region density: FAIL, no database $results/$stage.odb"
    exit 1
}
read_db $results/$stage.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {v} { return [expr {$v / double($::dbu)}] }
proc box {pattern} { set b [[sram $pattern] getBBox]; return [list [um [$b xMin]] [um [$b yMin]] [um [$b xMax]] [um [$b yMax]]] }
set core [$block getCoreArea]
lassign [list [um [$core xMin]] [um [$core yMin]] [um [$core xMax]] [um [$core yMax]]] cx0 cy0 cx1 cy1
lassign [box {u_imem_bank1[./]}] ix0 iy0 ix1 iy1
lassign [box {u_imem_bank0[./]}] - ay0 - ay1
lassign [box {u_dmem_bank1[./]}] dx0 dy0 dx1 dy1
lassign [box {u_dmem_bank0[./]}] - by0 - by1
lassign [box {u_rcv_buffer[./]}] rx0 ry0 rx1 ry1
lassign [box {u_mic_buffer[./]}] - my0 mx1 my1
set h $macro_halo
set band_bottom [expr {$dy1 + $h}]
set band_top [expr {$iy0 - $h}]
# Take the slice column from the slot table
set xs {}; set ys {}
set table [open $results/slices.tsv]; gets $table
while {[gets $table line] >= 0} { lassign [split $line \t] - - - - x y; lappend xs $x; lappend ys $y }
close $table
set sx0 [tcl::mathfunc::min {*}$xs]; set sx1 [expr {[tcl::mathfunc::max {*}$xs] + 16.8}]
set sy0 [tcl::mathfunc::min {*}$ys]; set sy1 [expr {[tcl::mathfunc::max {*}$ys] + 7.56}]
set regions [list \
  instruction_channel [list $ix0 [expr {$iy1}] $ix1 [expr {$ay0}]] \
  instruction_strip_west [list $cx0 $band_top [expr {$ix0 - $h}] $cy1] \
  instruction_strip_east [list [expr {$ix1 + $h}] $band_top $cx1 $cy1] \
  data_channel [list $dx0 $by1 $dx1 $dy0] \
  data_strip_west [list $cx0 $cy0 [expr {$dx0 - $h}] $band_bottom] \
  data_strip_east [list [expr {$dx1 + $h}] $cy0 $cx1 $band_bottom] \
  audio_channel [list $rx0 $ry1 $rx1 $my0] \
  band_west [list $cx0 $band_bottom $sx0 $band_top] \
  band_slice_column [list $sx0 $band_bottom $sx1 $band_top] \
  band_east [list $sx1 $band_bottom $cx1 $band_top] ]
# Sum the row area of each region
proc overlap {a0 a1 b0 b1} { return [expr {max(0.0, min($a1, $b1) - max($a0, $b0))}] }
set names {}
foreach {name r} $regions { dict set rows $name 0.0; dict set cells $name 0.0; lappend names $name }
foreach row [$block getRows] {
    set b [$row getBBox]
    lassign [list [um [$b xMin]] [um [$b yMin]] [um [$b xMax]] [um [$b yMax]]] x0 y0 x1 y1
    foreach {name r} $regions {
        lassign $r rx0 ry0 rx1 ry1
        dict set rows $name [expr {[dict get $rows $name] + [overlap $x0 $x1 $rx0 $rx1] * [overlap $y0 $y1 $ry0 $ry1]}]
    }
}
# Sum the cell area by centre, without taps and fill
array set unit_area {}
foreach inst [$block getInsts] {
    set m [$inst getMaster]
    if {[$m isBlock] || [$m getType] in {CORE_SPACER CORE_WELLTAP}} continue
    set b [$inst getBBox]
    set x [um [expr {([$b xMin] + [$b xMax]) / 2}]]; set y [um [expr {([$b yMin] + [$b yMax]) / 2}]]
    set a [expr {[um [$m getWidth]] * [um [$m getHeight]]}]
    foreach {name r} $regions {
        lassign $r rx0 ry0 rx1 ry1
        if {$x >= $rx0 && $x < $rx1 && $y >= $ry0 && $y < $ry1} {
            dict set cells $name [expr {[dict get $cells $name] + $a}]
            set unit [lindex [split [string map {\\ ""} [$inst getName]] .] 0]
            if {[regexp {^u_core$} $unit]} { set unit [join [lrange [split [string map {\\ ""} [$inst getName]] .] 0 1] .] }
            if {![info exists unit_area($name,$unit)]} { set unit_area($name,$unit) 0.0 }
            set unit_area($name,$unit) [expr {$unit_area($name,$unit) + $a}]
            break
        }
    }
}
# Report each region and its largest units
puts [format "regions: %-24s %-32s %10s %10s %8s" region box rows_um2 cells_um2 density]
foreach {name r} $regions {
    set ra [dict get $rows $name]; set ca [dict get $cells $name]
    puts [format "regions: %-24s %-32s %10.0f %10.0f %7.1f%%" $name [join [lmap v $r {format %.0f $v}] ,] $ra $ca [expr {$ra > 0 ? 100.0 * $ca / $ra : 0}]]
}
foreach name $names {
    set list {}
    foreach key [array names unit_area $name,*] { lappend list [list [lindex [split $key ,] 1] $unit_area($key)] }
    set list [lsort -real -decreasing -index 1 $list]
    puts "units: $name [join [lmap e [lrange $list 0 7] {format "%s=%.0f" {*}$e}] { }]"
}

foreach {name r} $regions {
    if {[dict get $rows $name] <= 0 || [dict get $cells $name] <= 0} {
        puts "region density: FAIL, region $name has no rows or no cells"
        exit 1
    }
}
puts "region density: [llength $names] regions of $results/$stage.odb"
