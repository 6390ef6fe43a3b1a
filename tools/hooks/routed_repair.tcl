# repair rounds on extracted wires, each routed and extracted again; a round that loses is undone
proc routed_repair {rounds dir} {
  global platform_dir
  repair_routed_timing -rounds $rounds -setup_margin [setup_margin] -hold_margin [hold_margin] \
    -extract_args [list -ext_model_file [file join $platform_dir rcx_patterns.rules]] \
    -route_args [list -output_drc [file join $dir drc.rpt]]
}
