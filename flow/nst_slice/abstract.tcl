source [file join [file dirname [info script]] setup.tcl]

write_views place $::env(CORNER)
