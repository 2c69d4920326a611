# Hand-off views

# Read the layout with the libraries of one corner only
# A session with several corners gives every timing model the slow
# clock-to-output, so each corner is written in a session of its own.
source [file join [file dirname [info script]] .. scripts corner_session.tcl]
set views $::env(VIEWS_DIR)
file mkdir $views

# Write the abstract and the netlist once
# A session that models a further mode (VIEW_MODEL_MODE) writes that model alone, under the mode's name.
set model dsp_core_$corner
if {[info exists ::env(VIEW_MODEL_MODE)] && $::env(VIEW_MODEL_MODE) ne ""} {
    set model dsp_core_$::env(VIEW_MODEL_MODE)_$corner
} elseif {$corner eq "slow_1p08V_125C"} {
    write_abstract_lef -bloat_occupied_layers $views/dsp_core.lef
    write_verilog $views/dsp_core.v
}

# Write the timing model on the sign-off extraction of this corner
# The constraints are the modelled mode's view without port drivers.
write_timing_model -library_name $model $views/$model.lib
puts "views: $model written to $views"
