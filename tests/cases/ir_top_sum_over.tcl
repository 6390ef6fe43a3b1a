# level nst_top
# the slices' own drop read as 1.8 % on both rails, as a slice with a weaker grid would give
# expect FAIL ir_drop_sum: slice and top together
set source [open [file join $ir_dir slice_results.txt]]
set target [open [file join $out_dir slice_results.txt] w]
foreach line [split [string trim [read $source]] \n] {
  regsub {VDD \S+ VSS \S+$} $line "VDD [expr {0.018 * $supply_voltage}] VSS [expr {0.018 * $supply_voltage}]" line
  puts $target $line
}
close $source
close $target
set ir_dir $out_dir
