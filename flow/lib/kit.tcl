set platform_dir [file join $::env(FLOW_HOME) platforms asap7]
set lef_dir [file join $platform_dir lef]
set lib_dir [file join $platform_dir lib NLDM]
set site_name asap7sc7p5t
set tap_master TAPCELL_ASAP7_75t_R
set vt_tags {R L SL}

proc kit_liberty {process} {
  global lib_dir
  set files {}
  foreach vt {RVT LVT SLVT} {
    foreach group {AO OA SIMPLE} {
      lappend files [file join $lib_dir asap7sc7p5t_${group}_${vt}_${process}_nldm_211120.lib.gz]
    }
    lappend files [file join $lib_dir asap7sc7p5t_INVBUF_${vt}_${process}_nldm_220122.lib.gz]
    lappend files [file join $lib_dir asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib]
  }
  foreach file $files {
    if {![file exists $file]} { error "kit file missing: $file" }
  }
  return $files
}

proc read_kit_lefs {macro_lefs} {
  global lef_dir vt_tags
  read_lef [file join $lef_dir asap7_tech_1x_201209.lef]
  foreach vt $vt_tags {
    read_lef [file join $lef_dir asap7sc7p5t_28_${vt}_1x_220121a.lef]
  }
  foreach lef $macro_lefs {
    read_lef $lef
  }
}

# slow: SS 0.63 V 100 C, typical: TT 0.70 V 25 C, fast: FF 0.77 V 0 C
set corner_process [dict create slow SS typical TT fast FF]

proc read_corners {macro_libs corners} {
  global corner_process
  define_corners {*}$corners
  foreach corner $corners {
    foreach file [kit_liberty [dict get $corner_process $corner]] { read_liberty -corner $corner $file }
    foreach lib [dict get $macro_libs $corner] { read_liberty -corner $corner $lib }
  }
}

proc set_kit_rc {} {
  global platform_dir
  source [file join $platform_dir setRC.tcl]
}

proc kit_macro_lef {master} {
  global lef_dir
  return [file join $lef_dir $master.lef]
}

proc kit_macro_lib {master} {
  global lib_dir
  return [file join $lib_dir $master.lib]
}
