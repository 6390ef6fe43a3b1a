source [file join [file dirname [info script]] setup.tcl]

# ECO_EDITS names a Tcl file of netlist and placement edits on the clocked design
eco_step [require_file $::env(ECO_EDITS)]
