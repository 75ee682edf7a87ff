source flow/settings/common.tcl
source flow/settings/$::env(LEVEL).tcl

load_stage scan_stitch
set_routing_layers -signal $signal_layers -clock $clock_layers

# clock tree
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -sink_clustering_enable
set_propagated_clock [all_clocks]

# port budgets follow the tree, so the constraints are read again once it stands
set ::clock_tree_built 1
read_sdc constraints/$level.func.sdc
free_scan_enable
set_propagated_clock [all_clocks]

# repair against the tree
estimate_parasitics -placement
repair_design
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement

estimate_parasitics -placement
report_clock_skew
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout} -digits 1
report_checks -path_delay min -group_path_count 5 -fields {slew capacitance fanout} -digits 1

run_hook cts
write_db $build_dir/cts.odb
