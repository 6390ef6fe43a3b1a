source [file join [file dirname [info script]] setup.tcl]

# the top's layout takes views of the clocked slice, and its synthesis, with
# ideal clocks, a view of the placed slice
if {$::env(CORNER) eq "ideal"} {
  write_views place slow abstract/ideal
} else {
  write_views $::env(VIEW_STAGE) $::env(CORNER)
}
