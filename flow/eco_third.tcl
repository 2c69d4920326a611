# Third ECO round

# Repair what the second round's new buffers and wires left, on their own extraction
set eco_from eco_second
set eco_to eco_third
source [file join [file dirname [info script]] eco.tcl]
