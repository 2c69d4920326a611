# Timing session of one corner

source [file join [file dirname [info script]] .. flow settings.tcl]
set results $::env(RESULTS_DIR)
set corner $::env(VIEW_CORNER)
set layout $::env(VIEW_LAYOUT)

# Read the libraries of this corner only
# With several corners loaded, generated latencies and timing models mix them.
read_lef $tech_lef
read_lef $cell_lef
foreach master $sram_masters {
    read_lef $sram_dir/lef/$master.lef
}
read_liberty $platform_dir/lib/sg13g2_stdcell_$::env(VIEW_CELL_CORNER).lib
foreach master $sram_masters {
    read_liberty $sram_dir/lib/${master}_$::env(VIEW_SRAM_CORNER).lib
}
# Read the routed database, or the routed netlist as the chip reads it
if {[info exists ::env(VIEW_NETLIST)] && $::env(VIEW_NETLIST) ne ""} {
    read_verilog $::env(VIEW_NETLIST)
    link_design $::env(VIEW_TOP)
} else {
    read_db $results/$layout.odb
}

# Read the constraints between two reads of the sign-off extraction
# A budget in the working constraints is resolved on the extracted tree when the SDC is read,
# and set_load reaches a net only if its SPEF is read after it.
set spef $results/extraction_$layout/parasitics/$corner.spef
if {[info exists ::env(VIEW_SPEF)] && $::env(VIEW_SPEF) ne ""} {
    set spef $::env(VIEW_SPEF)
}
read_spef $spef
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
read_spef $spef
