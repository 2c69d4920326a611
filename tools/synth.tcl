# Synthesis of dsp_core and its derivatives

lassign $argv out_dir simd_regs sdc_file
set rtl_files [lrange $argv 3 end]
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set top dsp_core
set srams {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist}
if {[info exists ::env(SYNTH_TOP)]} {
    set top $::env(SYNTH_TOP)
    set srams $::env(SYNTH_SRAMS)
}
file mkdir $out_dir
set_thread_count 4

# Read the slow corner, standard cells first and macros last
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach sram $srams {
    read_liberty $kit/sg13g2_sram/lib/${sram}_slow_1p08V_125C.lib
}

# Read the technology and cell views for wire estimates
read_lef -tech $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
foreach sram $srams {
    read_lef $kit/sg13g2_sram/lef/$sram.lef
}

# Bar scan flops, clock gates and the cells that the layout platform bars
# The scan swap after the floorplan expects plain flops, and every clock gate
# comes from the RTL.
set_dont_use {sg13g2_sdf* sg13g2_lgcp_1 sg13g2_dfrbp_2 sg13g2_sighold}

# Name the resets, which are asserted at start-up
set_reset_inputs {core_rst_n fabric_rst_n}

# Keep every register by name and polarity
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Read the design
puts "synthesis: reading [llength $rtl_files] RTL files, NUM_SIMD_REGS = $simd_regs"
read_rtl -top $top -parameter NUM_SIMD_REGS=$simd_regs $rtl_files
link_design $top

# Keep the instantiated clock gates, enabled or not
set_dont_touch [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1"]

# Read the constraints
read_sdc -read_dir /opt/signoff $sdc_file

# Map
puts "synthesis: mapping to the slow corner"
synthesize

# Write the netlist and reports
write_netlist $out_dir/$top.v
write_register_record $out_dir/registers.tsv
report_results > $out_dir/results.rpt
report_cell_usage > $out_dir/cells.rpt
report_design_area > $out_dir/area.rpt
report_checks -path_count 20 > $out_dir/timing.rpt
report_estimate -path_count 4 > $out_dir/estimate.rpt

# Count logic cells without buffers and ties, and standard-cell area without the SRAMs
set all_cells 0
set logic_cells 0
set cell_area 0.0
foreach cell [get_cells *] {
    if {[get_property $cell is_macro]} continue
    incr all_cells
    set cell_area [expr {$cell_area + [get_property $cell area]}]
    if {[get_property $cell is_buffer] || [string match sg13g2_tie* [get_property $cell ref_name]]} continue
    incr logic_cells
}
set summary [open $out_dir/summary.txt w]
puts $summary "num_simd_regs $simd_regs"
puts $summary "logic_cells $logic_cells"
puts $summary "all_cells $all_cells"
puts $summary "registers [llength [get_cells [all_registers -cells] -filter "is_macro == false"]]"
puts $summary [format "cell_area_um2 %.1f" $cell_area]
puts $summary [format "worst_slack_ns %.3f" [worst_slack -max]]
close $summary
puts "synthesis: $logic_cells logic cells, $all_cells cells, [format %.0f $cell_area] um2 of cells, NUM_SIMD_REGS = $simd_regs"
