# Placed netlist for the equivalence check

source [file join [file dirname [info script]] .. flow load.tcl]
read_db $results/detail_place.odb
set out_dir $::env(EQUIV_DIR)

# Write the placed netlist as the layout holds it
write_verilog $out_dir/placed.v

# Write a copy without the scan outputs
# The RTL ties them to zero and the reference leaves them out, since the chains are stitched in the layout.
set block [ord::get_db_block]
set removed 0
foreach bterm [$block getBTerms] {
    if {[string match "$scan_out_port\\\[*" [$bterm getName]]} {
        odb::dbBTerm_destroy $bterm
        incr removed
    }
}
if {$removed == 0} {
    error "equivalence: no scan output port found"
}
write_verilog $out_dir/inputs/netlist.v
puts "equivalence: placed netlist written, $removed scan outputs left out of the compared copy"
