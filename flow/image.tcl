set level $::env(LEVEL)
source [file join [file dirname [file normalize [info script]]] $level setup.tcl]

read_kit_lefs $macro_lefs
read_def [require_file [file join [stage_dir $::env(STAGE)] $level.def]]

proc draw_image {} {
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Misc/Regions" visible true
  gui::set_display_controls "Misc/Instances/Names" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  set die [[ord::get_db_block] getDieArea]
  gui::set_display_controls "Misc/Detailed view" visible true
  save_image -resolution [expr {max([to_um [$die dx]], [to_um [$die dy]]) / 600.0}] $::env(IMAGE)
}

gui::show draw_image false
