source [file join [file dirname [info script]] setup.tcl]

load_netlist

# core size
set areas [netlist_areas]
lassign [site_size] site_width row_height
set tap_share 0.01
set needed [expr {([dict get $areas cells] * (1 + $tap_share) + [dict get $areas macros]) / $target_utilization}]
set core_width [snap_up [expr {sqrt($needed / $aspect_ratio)}] [expr {4 * $site_width}]]
set core_height [snap_up [expr {$needed / $core_width}] [expr {2 * $row_height}]]
puts [format "netlist: %.1f um2 of cells (%d registers), %.1f um2 of macros" \
        [dict get $areas cells] [dict get $areas registers] [dict get $areas macros]]
puts [format "core: %.3f x %.3f um for %.0f um2 at %.0f %%" $core_width $core_height $needed [expr {100 * $target_utilization}]]

set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
initialize_floorplan -site $site_name \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
make_kit_tracks
set_routing_layers -signal $signal_layers

# macros
# the banks face each other across the allocator and drain, and the burst
# table faces bank 1 across the fill logic
lassign [master_size $bank_master] bank_width bank_height
lassign [master_size $table_master] table_width table_height
set banks [macros_of $bank_master]
set table [macros_of $table_master]
if {[llength $banks] != 2 || [llength $table] != 1} { error "expected two $bank_master and one $table_master" }

set core_left $core_margin
set core_bottom $core_margin
set centre [expr {$core_left + $core_width / 2}]
set row_width [expr {2 * $bank_width + $bank_channel + $table_channel + $table_width}]
set bank0_x [expr {$centre - $row_width / 2}]
set bank1_x [expr {$bank0_x + $bank_width + $bank_channel}]
set table_x [expr {$bank1_x + $bank_width + $table_channel}]
place_macro_at [lindex $banks 0] $bank0_x $core_bottom MY
place_macro_at [lindex $banks 1] $bank1_x $core_bottom R0
place_macro_at [lindex $table 0] $table_x $core_bottom R0

# rows and taps
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# scan flops
swap_scan_flops $scan_enable $scan_keep_patterns

# pins
set pins [ports_matching {*}]
check_edge_pins south $core_width [llength $pins] $pin_layers_vertical
constrain_pins
place_pins_by_placement

save_stage floorplan
stage_report floorplan
