set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
set lef_dir $::env(PLATFORM_DIR)/lef

set_thread_count $::env(THREADS)

# slow corner, LVT and SLVT, then RVT only for the clock gate in the RTL and the port
# driver of the constraints, then the macros
foreach lib $::env(SYNTH_LIBS) {
  read_liberty $lib
}

read_lef $lef_dir/asap7_tech_1x_201209.lef
read_lef $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef

# DFFHQx4 and DFFLQx4 have no scan twin, and every flop is swapped for SDFH after the floorplan
set_dont_use $::env(SYNTH_DONT_USE)

# registers stay as written, so the netlist pairs with the RTL by name
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# modules that keep their borders (the ECO's saturation, which the routed top holds as a
# block of its own between the score register and the beat multiplexer)
if {[info exists ::env(SYNTH_KEEP)]} {
  set_keep_hierarchy {*}$::env(SYNTH_KEEP)
}

read_rtl -top $top {*}$::env(SYNTH_FILES)
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

synthesize -effort $::env(SYNTH_EFFORT) -stages $out/synth_stages

report_results > $out/synth_results.txt
report_cell_usage > $out/synth_cells.txt
report_estimate > $out/synth_estimate.txt
report_checks -path_count 20 > $out/synth_paths.txt
write_netlist $out/synth.v
