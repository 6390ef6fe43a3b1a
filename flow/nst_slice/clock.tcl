source [file join [file dirname [info script]] setup.tcl]

clock_step
