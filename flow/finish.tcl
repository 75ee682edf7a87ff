source flow/settings/common.tcl
source flow/settings/$::env(LEVEL).tcl

load_stage route 1

# fill every gap in the rows
filler_placement $fill_cells
global_connect
check_placement
run_hook filled

# database and DEF come before extraction, which drops the router's patches
write_db $build_dir/final.odb
write_def $build_dir/final.def

# parasitics as the sign-off extracts them
# The rules file holds no via resistance, so the cuts take the kit's values.
set tech [ord::get_db_tech]
foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
  [$tech findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build_dir/final.spef
read_spef $build_dir/final.spef

# report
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
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout} -digits 1
report_checks -path_delay min -group_path_count 5 -fields {slew capacitance fanout} -digits 1
