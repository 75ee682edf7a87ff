source flow/settings/common.tcl
source flow/settings/$::env(LEVEL).tcl

load_stage cts 1
set_routing_layers -signal $signal_layers -clock $clock_layers

# global route and repair on its wires
global_route -congestion_report_file $build_dir/congestion.rpt
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement
global_route -congestion_report_file $build_dir/congestion.rpt

# detailed route and fill
detailed_route -output_drc $build_dir/route_drc.rpt
filler_placement $fill_cells
check_placement

run_hook routed
write_db $build_dir/route.odb
