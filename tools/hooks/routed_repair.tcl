# repair rounds on extracted wires, each routed and extracted again; a round that loses is undone
# a level that sets routed_repair_narrow also takes the rounds that close a narrow miss:
# any gain is routed, and late nets that go round are shortened and late registers' clocks moved
proc routed_repair {rounds dir} {
  global platform_dir routed_repair_narrow
  set narrow {}
  if {[info exists routed_repair_narrow] && $routed_repair_narrow} {
    set narrow {-all_gains -more_rounds}
  }
  repair_routed_timing -rounds $rounds -setup_margin [setup_margin] -hold_margin [hold_margin] {*}$narrow \
    -extract_args [list -ext_model_file [file join $platform_dir rcx_patterns.rules]] \
    -route_args [list -output_drc [file join $dir drc.rpt]]
}
