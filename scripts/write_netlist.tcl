# Gate netlist of a layout

source [file join [file dirname [info script]] .. flow load.tcl]
read_db $::env(CHECKED_DB)
set netlist $::env(NETLIST_OUT)

# Write the netlist
write_verilog $netlist
puts "netlist: [llength [[ord::get_db_block] getInsts]] instances of $::env(CHECKED_DB) written to $netlist"
