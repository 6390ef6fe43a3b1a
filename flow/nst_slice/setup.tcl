set level nst_slice
set flow_lib [file join [file dirname [file normalize [info script]]] .. lib]
foreach part {kit stage floorplan scan report place abstract clock route} {
  source [file join $flow_lib $part.tcl]
}

# inputs
set sdc_file [expr {[info exists ::env(SDC_FILE)] ? $::env(SDC_FILE) : "constraints/nst_slice_func.sdc"}]

set bank_master fakeram_256x64
set table_master fakeregfile_128x64
set macro_lefs [lmap master [list $bank_master $table_master] { kit_macro_lef $master }]
set macro_lib_files [lmap master [list $bank_master $table_master] { kit_macro_lib $master }]
set macro_libs [dict create slow $macro_lib_files typical $macro_lib_files fast $macro_lib_files]

# floorplan
set target_utilization 0.58
set aspect_ratio 1.22
set core_margin 1.08
set macro_halo 2.0
set bank_channel 20.0
set table_channel 12.0

set signal_layers M2-M6
set pin_layers_vertical {M5}
set pin_layers_horizontal {M4}
set tap_distance 25

# scan
set scan_enable scan_en
set scan_domains {{clk 0 15} {ring_clk 15 1}}
set scan_keep_patterns {rst_sync}
set sync_first_patterns {sync.*stage1}
set scan_max_length 999

# placement
set max_fanout 40
set placement_density 0.62
set loop_name "window loop"
set loop_cells {u_window.*}

# clock tree
set clock_root BUFx12_ASAP7_75t_R
set clock_buffers {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R}

proc constrain_pins {} {
  set_io_pin_constraint -pin_names [ports_matching {*}] -region bottom:*
}

proc place_pins_by_placement {} {
  global pin_layers_horizontal pin_layers_vertical
  place_pins -hor_layers $pin_layers_horizontal -ver_layers $pin_layers_vertical -corner_avoidance 2
}

# floorplan check targets
set check_utilization_max 0.72
set check_pin_sides {{* bottom}}
set check_macro_orientations [dict create $bank_master {R0 MY} $table_master {R0 MY}]
set check_pin_room 8.0
set check_top_layer M6
set check_supply_pin_layer M6
set check_scan_fanout_max 64

# clock gate copies
# the root gate stays one cell, so the slice has no copies
set clone_gate_min_sinks 0
set clone_gate_cluster 64

# routing
# M1 carries the cells' own pins, and signal wires start on M2
set clock_layers M4-M6
set layer_adjustment 0.25
set fill_cells [concat {*}[lmap vt {R L SL} { list FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt }]]
# a few single gcells left one track over after repair go to detailed routing,
# which must end with no violation (run 25)
set overflow_max 20
