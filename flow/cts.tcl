source flow/settings/common.tcl
source flow/settings/$::env(LEVEL).tcl

load_stage scan_stitch
set_routing_layers -signal $signal_layers -clock $clock_layers

# clock tree
# A slew aim of 40 ps at SS keeps the typical corner far under its 60 ps limit and lets
# each leaf drive more registers. The tree then has five levels instead of six or seven,
# and about 25 ps less of the insertion delay that the top balances against.
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -max_slew 40
set_propagated_clock [all_clocks]

# port budgets follow the tree, so the constraints are read again once it stands
set ::clock_tree_built 1
read_sdc constraints/$level.func.sdc
free_scan_enable
set_propagated_clock [all_clocks]

# repair against the tree, hold at both corners
estimate_parasitics -placement
repair_design
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement

# report
estimate_parasitics -placement
report_design_area
foreach corner {ss ff} {
  report_clock_latency -corner $corner
  report_clock_skew -corner $corner
  puts [format "mean clock arrival at %s: %.1f" $corner [mean_clock_arrival clk $corner]]
}
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout} -digits 1
report_checks -path_delay min -group_path_count 5 -fields {slew capacitance fanout} -digits 1

run_hook cts
write_db $build_dir/cts.odb
