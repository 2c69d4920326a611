# Hand-off views

# Read the layout with the libraries of one corner only
# A session with several corners gives every timing model the slow
# clock-to-output, so each corner is written in a session of its own.
source [file join [file dirname [info script]] .. scripts corner_session.tcl]
set views $::env(VIEWS_DIR)
file mkdir $views

# Write the abstract and the netlist once
if {$corner eq "slow_1p08V_125C"} {
    write_abstract_lef -bloat_occupied_layers $views/dsp_core.lef
    write_verilog $views/dsp_core.v
}

# Write the timing model on the sign-off extraction of this corner
# The constraints are the functional view's without port drivers.
write_timing_model -library_name dsp_core_$corner $views/dsp_core_$corner.lib
puts "views: $corner written to $views"
