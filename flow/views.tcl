# Hand-off views

source [file join [file dirname [info script]] settings.tcl]
set results $::env(RESULTS_DIR)
set views $results/views
file mkdir $views

# Read the layout with the libraries of one corner only
# A session with several corners gives every timing model the slow
# clock-to-output, so each corner is written in a session of its own.
set corner $::env(VIEW_CORNER)
set cell_library $platform_dir/lib/sg13g2_stdcell_$::env(VIEW_CELL_CORNER).lib
read_lef $tech_lef
read_lef $cell_lef
foreach master $sram_masters {
    read_lef $sram_dir/lef/$master.lef
}
read_liberty $cell_library
set libraries [list $cell_library]
foreach master $sram_masters {
    read_liberty $sram_dir/lib/${master}_$::env(VIEW_SRAM_CORNER).lib
    lappend libraries $sram_dir/lib/${master}_$::env(VIEW_SRAM_CORNER).lib
}
read_db $results/eco_third.odb

# Write the abstract and the netlist once
if {$corner eq "slow_1p08V_125C"} {
    write_abstract_lef -bloat_occupied_layers $views/dsp_core.lef
    write_verilog $views/dsp_core.v
}

# Write the timing model on the sign-off extraction of this corner
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
read_spef $results/extraction_eco_third/parasitics/$corner.spef
write_timing_model -library_name dsp_core_$corner $views/dsp_core_$corner.lib
puts "views: $corner written to $views"
