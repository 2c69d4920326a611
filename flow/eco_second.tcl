# Second ECO round

# Repair what the first round's new buffers and wires left, on their own extraction
set eco_from eco
set eco_to eco_second
source [file join [file dirname [info script]] eco.tcl]
