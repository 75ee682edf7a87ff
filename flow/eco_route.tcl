source flow/settings/common.tcl
source flow/settings/$::env(LEVEL).tcl

load_stage eco_edit 1
set_routing_layers -signal $signal_layers -clock $clock_layers

# detailed route of the nets that the edit changed
# Sound wires of the start layout stay, and may only make way.
detailed_route -output_drc $build_dir/route_drc.rpt
run_hook routed

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
check_antennas -report_file $build_dir/antenna.rpt
write_db $build_dir/route.odb
