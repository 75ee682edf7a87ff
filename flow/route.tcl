source flow/settings/common.tcl
source flow/settings/$::env(LEVEL).tcl

load_stage cts 1
set_routing_layers -signal $signal_layers -clock $clock_layers

# global route and repair on its wires
global_route -verbose -congestion_report_file $build_dir/congestion.rpt
estimate_parasitics -global_routing
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement

# routes for the moved and added cells
global_route -verbose -congestion_report_file $build_dir/congestion.rpt
estimate_parasitics -global_routing
report_design_area
report_tns
report_worst_slack -max
report_worst_slack -min

# detailed route
detailed_route -output_drc $build_dir/route_drc.rpt
check_antennas -report_file $build_dir/antenna.rpt

run_hook routed
write_db $build_dir/route.odb
