# repair on extracted wires, routing each round again and taking back the rounds that lose
repair_routed_timing -setup_margin $::setup_margin -hold_margin $::hold_margin \
  -extract_args [list -ext_model_file $::platform/rcx_patterns.rules] \
  -route_args [list -output_drc $::build_dir/route_drc.rpt]
