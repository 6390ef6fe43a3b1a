set level nst_top
set flow_lib [file join [file dirname [file normalize [info script]]] .. lib]
foreach part {kit stage floorplan scan report place abstract clock route} {
  source [file join $flow_lib $part.tcl]
}

# inputs
set sdc_file [expr {[info exists ::env(SDC_FILE)] ? $::env(SDC_FILE) : "constraints/nst_top_func.sdc"}]

set slice_master nst_slice
set buffer_master fakeram7_64x256
set predictor_master fakeram_256x64
set slice_views [file join $build_root nst_slice abstract]
set macro_lefs [list [kit_macro_lef $buffer_master] [kit_macro_lef $predictor_master] \
                  [require_file [file join $slice_views nst_slice.lef]]]
set macro_libs [dict create]
foreach {corner process} {slow SS typical TT fast FF} {
  dict set macro_libs $corner [list [kit_macro_lib $buffer_master] [kit_macro_lib $predictor_master] \
                                 [require_file [file join $slice_views nst_slice_$process.lib]]]
}

# floorplan
set target_utilization 0.60
set aspect_ratio 1.25
set core_margin 1.08
set macro_halo 2.0
set slice_channel 11.8
# slice places as column and row of the array: u_slice0 south-west, u_slice1 south-east, u_slice2 north-west, u_slice3 north-east
set slice_places {u_slice0 {0 0} u_slice1 {1 0} u_slice2 {0 1} u_slice3 {1 1}}
set buffer_channel 30.0
set predictor_gap 20.0
set column_min 60.0
set bus_share 0.5
set signal_layers M2-M7
set pin_layers_vertical {M5}
set pin_layers_horizontal {M4 M6}
set tap_distance 25

# scan
set scan_enable scan_en
set scan_domains {{clk 64 25} {ring_clk 89 1}}
set scan_keep_patterns {rst_sync}
set sync_first_patterns {sync.*stage1}
set scan_max_length 999

# placement
set max_fanout 40
set placement_density 0.66
set loop_name "return crossbar"
set loop_cells {u_return_xbar.*}

# clock tree
set clock_root BUFx12_ASAP7_75t_R
set clock_buffers {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R}
# a trunk net from the south band into the channels was routed at 2.2 times its
# span round the congestion, and took the tree from 87 to 247 ps of skew (run 37);
# repeaters every 80 um keep a detour short, and single-width clock wires need
# fewer tracks in the 11.8 um channels
set clock_tree_options {-distance_between_buffers 80 -apply_ndr none}

# the band ends a halo below the lowest slice
proc band_top {} {
  global slice_master macro_halo
  set bottom {}
  foreach inst [macros_of $slice_master] {
    lappend bottom [to_um [[$inst getBBox] yMin]]
  }
  expr {[tcl::mathfunc::min {*}$bottom] - $macro_halo}
}

proc constrain_pins {} {
  set band_top [band_top]
  set_io_pin_constraint -pin_names [ports_matching {trv*}] -region left:*
  set_io_pin_constraint -pin_names [ports_matching {l1_*}] -region right:0-[expr {$band_top - 1.0}]
  set_io_pin_constraint -pin_names [ports_matching {clk rst_n ring_* scan_* test_mode}] -region bottom:*
}

proc place_pins_by_placement {} {
  global pin_layers_horizontal pin_layers_vertical
  place_pins -hor_layers $pin_layers_horizontal -ver_layers $pin_layers_vertical -corner_avoidance 2
}

# floorplan check targets
set check_utilization_max 0.72
set check_pin_sides {{trv* left} {l1_* right} {* bottom}}
set check_macro_orientations [dict create $buffer_master {R0 MY} $predictor_master {R0 MY} $slice_master {R0}]
set check_pin_room 8.0
set check_top_layer M7
set check_supply_pin_layer M7
set check_scan_fanout_max 64
set check_channel_max 12.0

# clock gate copies
set clone_gate_min_sinks 96
set clone_gate_cluster 64

# slice insertion delay
# the slice views count the slice's own tree into every clock arc, so with
# ideal clocks the slice pins are taken that much early, as the tree will
# clock them
set insertion_file [require_file [file join $slice_views insertion_SS.txt]]
set handle [open $insertion_file]
set block_insertion [dict create]
foreach line [split [string trim [read $handle]] \n] {
  lassign $line clock_name low high mean
  dict set block_insertion $slice_master $clock_name [list $low $high]
  if {$clock_name eq "clk"} { set slice_insertion_mean $mean }
}
close $handle

proc ideal_clock_pins {} {
  get_pins -quiet {u_slice*/clk}
}

proc ideal_clock_adjust {} {
  global slice_insertion_mean
  set_clock_latency [expr {-$slice_insertion_mean}] [ideal_clock_pins]
}

# hold repair
# hold at the top reads 2.9 ps with no margin (run 38), and revision B brings new
# slice views, so the top's repairs aim for 10 ps
set hold_margin 10.0
# the hold cells take setup slack back, so the rounds on routed wires aim for
# 10 ps of setup as well
set setup_margin 10.0

# routing
# M1 carries the cells' own pins, and signal wires start on M2
set clock_layers M4-M7
set layer_adjustment 0.25
set fill_cells [concat {*}[lmap vt {R L SL} { list FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt }]]
# global routes leave a few hundred to a few thousand gcell edges one or two
# tracks over capacity in the column, which detailed routing clears (runs 22 and 28)
set overflow_max 6000
# the column's detours after the last repair cost up to 55 ps (run 36), so the
# routed top gets repair rounds on its extracted wires
set routed_repair_rounds 3
