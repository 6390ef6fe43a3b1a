source [file join [file dirname [info script]] setup.tcl]

load_netlist

# own area
set own_cells 0.0
set own_macros 0.0
set registers 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set area [expr {[to_um [$master getWidth]] * [to_um [$master getHeight]]}]
  if {[$master getName] eq $slice_master} continue
  if {[$master isBlock]} {
    set own_macros [expr {$own_macros + $area}]
  } else {
    set own_cells [expr {$own_cells + $area}]
  }
}
set tap_share 0.01
set own_area [expr {($own_cells * (1 + $tap_share) + $own_macros) / $target_utilization}]
puts [format "own netlist: %.1f um2 of cells, %.1f um2 of macros, %.0f um2 at %.0f %%" \
        $own_cells $own_macros $own_area [expr {100 * $target_utilization}]]

# outline
# with the slice array a wide and b tall, the column x and the band y solve
# x * (y + b) + a * y = own area and y + b = ratio * (x + a)
lassign [master_size $slice_master] slice_width slice_height
lassign [master_size $buffer_master] buffer_width buffer_height
lassign [master_size $predictor_master] predictor_width predictor_height
lassign [site_size] site_width row_height
set array_width [expr {2 * $slice_width + $slice_channel + 2 * $macro_halo}]
set array_height [expr {2 * $slice_height + $slice_channel + 2 * $macro_halo}]
set ratio $aspect_ratio
set quadratic_b [expr {2 * $ratio * $array_width}]
set quadratic_c [expr {$ratio * $array_width ** 2 - $array_width * $array_height - $own_area}]
set column [expr {(-$quadratic_b + sqrt($quadratic_b ** 2 - 4 * $ratio * $quadratic_c)) / (2 * $ratio)}]
set band [expr {$ratio * ($column + $array_width) - $array_height}]
puts [format "outline by area: column %.1f um, band %.1f um" $column $band]

set band_min [expr {max($buffer_height, $predictor_height) + 2 * $macro_halo + 2.0}]
if {$column < $column_min} {
  set column $column_min
  set band [expr {$ratio * ($column + $array_width) - $array_height}]
}
if {$band < $band_min} {
  set band $band_min
  set column [expr {($band + $array_height) / $ratio - $array_width}]
}
set core_width [snap_up [expr {$column + $array_width}] [expr {4 * $site_width}]]
set core_height [snap_up [expr {$band + $array_height}] [expr {2 * $row_height}]]
set column [expr {$core_width - $array_width}]
set band [expr {$core_height - $array_height}]
set own_core [expr {$core_width * $core_height - $array_width * $array_height}]
puts [format "outline: core %.3f x %.3f um, column %.1f um, band %.1f um, own area %.0f um2, own utilization %.1f %%" \
        $core_width $core_height $column $band $own_core \
        [expr {100 * ($own_cells * (1 + $tap_share) + $own_macros) / $own_core}]]

set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
initialize_floorplan -site $site_name \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
make_kit_tracks
set_routing_layers -signal $signal_layers

# slices
set core_left $core_margin
set core_bottom $core_margin
set core_right [expr {$core_margin + $core_width}]
set core_top [expr {$core_margin + $core_height}]
set array_left [expr {$core_right - $array_width + $macro_halo}]
set array_bottom [expr {$core_top - $array_height + $macro_halo}]
foreach {name place} $slice_places {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} { error "no slice $name" }
  lassign $place column_index row_index
  place_macro_at $inst [expr {$array_left + $column_index * ($slice_width + $slice_channel)}] \
    [expr {$array_bottom + $row_index * ($slice_height + $slice_channel)}] R0
}

# memories
# the buffer halves face each other across the read and fill logic, and the
# predictor faces them from the east
set buffers [macros_of $buffer_master]
set predictor [macros_of $predictor_master]
if {[llength $buffers] != 2 || [llength $predictor] != 1} { error "expected two $buffer_master and one $predictor_master" }
place_macro_at [lindex $buffers 0] $core_left $core_bottom MY
set second_x [expr {$core_left + $buffer_width + $buffer_channel}]
place_macro_at [lindex $buffers 1] $second_x $core_bottom R0
set predictor_x [expr {$second_x + $buffer_width + $predictor_gap}]
place_macro_at [lindex $predictor 0] $predictor_x $core_bottom R0

# rows and taps
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# room for pins and buses
set band_top [band_top]
set band_span [expr {$band_top - $core_bottom}]
check_edge_pins west $core_height [llength [ports_matching {trv*}]] $pin_layers_horizontal
check_edge_pins east $band_span [llength [ports_matching {l1_*}]] $pin_layers_horizontal
check_edge_pins south $core_width [llength [ports_matching {clk rst_n ring_* scan_* test_mode}]] $pin_layers_vertical
check_bus_tracks "fill along the band" 512 $band_span {M4 M6} $bus_share
check_bus_tracks "fill up the column" 512 $column {M3 M5 M7} $bus_share
check_bus_tracks "responses across the column" 2048 [expr {$core_height - $band_span}] {M4 M6} $bus_share

# pins
constrain_pins
place_pins_by_placement

# scan flops
swap_scan_flops $scan_enable $scan_keep_patterns

save_stage floorplan
stage_report floorplan
