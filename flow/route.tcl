source flow/settings/common.tcl
source flow/settings/$::env(LEVEL).tcl

load_stage cts 1
set_routing_layers -signal $signal_layers -clock $clock_layers

# global route and repair on its wires
global_route -verbose -congestion_report_file $build_dir/congestion.rpt
estimate_parasitics -global_routing
repair_design
repair_timing -setup -setup_margin $setup_margin
if {$global_route_hold_repair} {
  repair_timing -hold -hold_margin $hold_margin
}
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

# repair on extracted wires
# Global routes price the top's clock nets some 70 ps slower than extraction does, and
# its skew with them, so setup and hold are repaired again where the router can do it
# on the extraction that the finishing stage writes. The rules file holds no via
# resistance, so the cuts take the kit's values.
set tech [ord::get_db_tech]
foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
  [$tech findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
run_hook detailed
report_tns
report_worst_slack -max
report_worst_slack -min

check_antennas -report_file $build_dir/antenna.rpt

run_hook routed
write_db $build_dir/route.odb
