# Global placement

source [file join [file dirname [info script]] load.tcl]
read_db $results/scan_stitch.odb
source [file join [file dirname [info script]] timing.tcl]

# Place for timing, then mend slew, capacitance and fanout
# The fanout limit also gives the scan enable its buffer tree.
global_placement -timing_driven -density $place_density
estimate_parasitics -placement
repair_design

# Report timing and area
report_worst_slack -max -digits 3
report_tns -digits 3
report_design_area

write_db $results/global_place.odb
write_def $results/global_place.def
