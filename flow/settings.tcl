# Layout settings

# Libraries
set platform_dir $::env(PLATFORM_DIR)
set sram_dir $::env(SRAM_DIR)
set tech_lef $platform_dir/lef/sg13g2_tech.lef
set cell_lef $platform_dir/lef/sg13g2_stdcell.lef
set sram_masters {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist}
set design_top dsp_core

# Derivative dsp_core_2k of release 2.0
# Only the 2.0 rules set DERIVATIVE_LAYOUT. Its netlist has its own top and 1024x64 instruction banks.
set derivative_layout [expr {[info exists ::env(DERIVATIVE_LAYOUT)] && $::env(DERIVATIVE_LAYOUT) eq "1"}]
if {$derivative_layout} {
    set design_top dsp_core_2k
    set sram_masters [linsert $sram_masters 0 RM_IHPSG13_1P_1024x64_c2_bm_bist]
}
set slow_libs [list $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib]
foreach master $sram_masters {
    lappend slow_libs $sram_dir/lib/${master}_slow_1p08V_125C.lib
}

# Floorplan
set start_utilization 0.56
# 1.5 keeps the outline of 1.4, so its start utilization follows from its netlist. The host read registers
# add 4,200 um2 of cells, which starts it at 56.8 %, and the floorplan check holds it within 0.5 points of 57 %.
if {[info exists ::env(SPEED_RELEASE)] && $::env(SPEED_RELEASE) eq "1"} {
    set start_utilization 0.57
}
set aspect_ratio 1.4
set core_margin_x 7.68
set core_margin_y 7.56
set track_pitch_x 0.48
set track_pitch_y 0.42
set track_layers {Metal1 Metal2 Metal3 Metal4 Metal5}

# Keep the 1.x core width for 2.0 and solve the height for the start utilization
# The taller instruction stack then stays inside the x grid of dsp_core, and only the height grows.
set fixed_core_width {}
if {$derivative_layout} {
    set fixed_core_width 1085.28
}

# Macros
set macro_halo 15.0
set instruction_channel 60.0
set data_channel 60.0
# Only the 1.5 rules set SPEED_RELEASE. Its data channel holds the load and DMA read registers in front of the
# bank pins, six rows of flops that the 60 um channel of 1.4 has no room for beside its logic.
set speed_layout [expr {[info exists ::env(SPEED_RELEASE)] && $::env(SPEED_RELEASE) eq "1"}]
# The audio stack stays where the 60 um channel puts it, since the grid's supply pins on the west edge are cut
# around it and the frozen pins of 1.4 hold them.
set audio_data_channel {}
if {$speed_layout} {
    set data_channel 75.0
    set audio_data_channel 60.0
}
set audio_channel 60.0
set audio_corridor 30.0
set mouth_blockage_depth 20.0

# Pins
set pin_layer_horizontal Metal3
set pin_layer_vertical Metal4
set audio_ports {mic_* rcv_*}
set core_control_ports {core_clk core_rst_n}
set bus_ports {fabric_clk fabric_rst_n h* irq}
set test_ports {scan_en test_mode scan_in* scan_out*}

# Move the copied west pins with the audio stack
# The 1.4 frame has the audio channel's lower edge at 741.00 um. The 2.0 band is lower and shorter, so the
# audio ports and the core clock and reset keep their offsets from that edge, and the other edges keep theirs.
set frame_audio_channel {}
if {$derivative_layout} {
    set frame_audio_channel 741.00
}

# Power grid
set power_net VDD
set ground_net VSS
set rail_width 0.44
set macro_stripe_width 2.0
set macro_stripe_pitch 24.0
set top_stripe_width 4.0
set top_stripe_pitch 100.8
set top_stripe_offset 20.16
set top_stripe_track {1.46 2.28}

# Scan
set core_chain_count 7
set scan_enable_port scan_en
set scan_in_port scan_in
set scan_out_port scan_out
set synchronizer_first_stage {[./]stage1($|\$)}

# Start a 2.0 chain on a flop that may also end one
# A synchronizer's first stage follows its source in the other domain. In the first 2.0 placement the one
# that began chain 7 moved 440 um after the stitch and ended 914 um from scan_in[7], past the 815 um bound.
set chain_start_may_end 0
if {$derivative_layout} {
    set chain_start_may_end 1
}
# Flops that may not end a chain in 1.5
# The stitch's quick placement puts some audio queue flops by the south-west corner, but the timed placement
# takes them to the audio stack, 600 to 960 um north, so four chains of the first 1.5 layout ended there.
set chain_end_excluded {}
if {$speed_layout} {
    set chain_end_excluded {^u_(rcv|mic)[./]}
}

# Slices
set slice_count 64
set slice_x 450.0
set slice_rows 2
set slice_flop_pitch 16.8

# Audio capture registers, in the rows of the audio channel nearest to each buffer
set audio_capture_rows 2
set data_capture_rows 2

# Stream output registers, in the audio channel in front of their pins, releases 1.4.2 and 1.5.2 only
# Left to the placer, they stood some 500 um from their pins behind long buffered wires, and the
# timing model's latest clock to output of those ports stood over 3 ps above flat timing.
# The first column keeps room at the edge for the port buffers; the columns stand one pitch apart.
# Three rows of the channel lie between the capture rows, so six columns hold the eighteen registers.
set output_registers [expr {[info exists ::env(OUTPUT_REGISTERS)] && $::env(OUTPUT_REGISTERS) eq "1"}]
# Patterns of string match, with the brackets of a bus escaped; the count guards them.
set output_register_ports {mic_ready rcv_valid {rcv_data\[*\]}}
set output_register_count 18
set output_register_edge 10.0
set output_register_pitch 19.2
set output_register_columns 6

# Placement
set signal_layers Metal2-Metal5
set place_density 0.62
# Regions that hold groups of flops during global placement alone: name, pattern and box in um
# The first 1.5.1 placement put the receiver queue at the north-west corner and the scalar register file at
# the south-west, the other way round from 1.5, so the queue's data from the data banks crowded the corridor
# beside the audio stack. Only the 1.5.1 rules set PLACEMENT_REGIONS, which puts both back where 1.5 has them.
set placement_regions {}
if {[info exists ::env(PLACEMENT_REGIONS)] && $::env(PLACEMENT_REGIONS) eq "1"} {
    set placement_regions {
        receiver_queue {u_rcv.g_entry*} {7.68 7.56 143.08 230.00}
        register_file {u_core.u_regfile.*} {7.68 1084.44 143.08 1527.12}
    }
}

# Corners
set fast_libs [list $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib]
foreach master $sram_masters {
    lappend fast_libs $sram_dir/lib/${master}_fast_1p32V_m55C.lib
}
set corner_capacitance {slow 1.10 fast 0.87}
# Nominal capacitance of each routing layer for 1.5, in pF/um, from make wire-fit on the routed r30 layout
# The platform gives Metal5 half of what sign-off extracts and Metal3 a fifth less, so the
# stages read long nets low: global route read +0.411 ns where the class table read -0.233 ns.
set layer_capacitance {}
if {[info exists ::env(SPEED_RELEASE)] && $::env(SPEED_RELEASE) eq "1"} {
    set layer_capacitance {Metal2 1.801E-04 Metal3 2.279E-04 Metal4 1.853E-04 Metal5 1.709E-04}
}

# Clock tree
set clock_cluster_size 8
set macro_clock_pin A_CLK
set macro_clock_buffer sg13g2_buf_16
set macro_clock_delay sg13g2_buf_4
set macro_clock_advance {0.70 0.80}
# Advance of the instruction stack alone, where it differs from the others
# The 1024x64 banks of 2.0 give read data about 0.86 ns later at the slow corner than the 512x64 banks, so
# their stack runs further ahead of the fetch registers. The window is the specification's 1.015 to 1.130 ns
# of extracted advance, raised by the 0.11 ns that the tree's estimated wires read above extraction.
set instruction_clock_advance {}
if {$derivative_layout} {
    set instruction_clock_advance {1.13 1.24}
}
# Advance of the data stack alone, where it differs from the others
set data_clock_advance {}
# With the 1.5 wire values below, the data stack's extracted advance ran 0.14 ns under the tree's
# estimate and the hold end of its window bound it, so its tree window is 0.10 ns higher (r33).
if {[info exists ::env(SPEED_RELEASE)] && $::env(SPEED_RELEASE) eq "1"} {
    set data_clock_advance {0.80 0.90}
}
set macro_stack_reach 100.0
set macro_clock_grid 10.0
set macro_clock_spacing 800.0
# Rounds of the SRAM advance loop. 1.0 settles in three, and the deeper tree of 1.4 needs more.
set macro_clock_rounds 12

# Clock tree of release 1.4
# The slew aim at the registers rises to the tree builder's cap of twice the libraries' pace (167 ps for the
# 0.25 ns asked), so size-2 and size-4 buffers drive leaves that took size 8 at 84 ps. Leaving out sizes 1 and 16
# saves a further 45 buffers.
set power_release [expr {[info exists ::env(POWER_RELEASE)] && $::env(POWER_RELEASE) eq "1"}]
set power_clock_slew 0.25
set power_clock_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}
set power_clock_root sg13g2_buf_8

# Repair after the clock tree
set post_tree_setup_margin 0.30
set post_tree_hold_margin 0.05
set repair_slew_margin 25
set repair_cap_margin 20
set tie_high {sg13g2_tiehi L_HI}
set tie_low {sg13g2_tielo L_LO}
set tie_fanout 8
set tie_reach 50.0
set test_mode_port test_mode
set port_buffer sg13g2_buf_4

# Global routing
set global_route_adjustments {Metal2 0.4 Metal3 0.25 Metal4-Metal5 0.05}
set global_route_iterations 100
set global_route_setup_margin 0.30
set global_route_hold_margin 0.05
set antenna_diode sg13g2_antennanp
set antenna_margin 10
set detail_route_setup_reach 0.3

# Fill
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# ECO on the routed database
set eco_slew_margin 15
# Clock slew ECO of the fixed releases, on the flops' clock pins at the slow corner
# Sign-off bounds that slew at 150 ps at the typical corner, and the first 1.4.1 layout read
# 222.6 ps slow where sign-off read 163.8 ps typical, so 0.20 ns slow keeps under the bound.
set eco_clock_slew 0.20
set eco_clock_flops {sg13g2_*df*}
set eco_clock_buffer sg13g2_buf_4
set eco_clock_keep {spare_*}
set eco_cap_margin 15
set eco_setup_margin 0.05
set eco_hold_margin 0.02
