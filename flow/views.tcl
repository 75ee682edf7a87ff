source flow/settings/common.tcl
source flow/settings/$::env(LEVEL).tcl

set view $::env(VIEW)
set source $::env(VIEW_SOURCE)

# abstract, with every layer in use blocked over the whole block
if {$view eq "lef"} {
  read_db $build_dir/$source.odb
  write_abstract_lef -bloat_occupied_layers $build_dir/$top.lef
  exit
}

# one corner a session
# With several corners loaded, every view would get the slow clock-to-output and hide
# hold misses at the top.
set corner [string tolower $view]
define_corners $corner
foreach vt {LVT SLVT} {
  read_liberty -corner $corner $lib_dir/asap7sc7p5t_AO_${vt}_${view}_nldm_211120.lib.gz
  read_liberty -corner $corner $lib_dir/asap7sc7p5t_INVBUF_${vt}_${view}_nldm_220122.lib.gz
  read_liberty -corner $corner $lib_dir/asap7sc7p5t_OA_${vt}_${view}_nldm_211120.lib.gz
  read_liberty -corner $corner $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${view}_nldm_211120.lib.gz
  read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_${vt}_${view}_nldm_220123.lib
}
read_liberty -corner $corner $lib_dir/asap7sc7p5t_INVBUF_RVT_${view}_nldm_220122.lib.gz
read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_RVT_${view}_nldm_220123.lib
read_db $build_dir/$source.odb

# constraints without the port drivers
# The driving cell on the clock port would be counted into every arc of the view, and the
# top drives the pins with its own cells.
set constraints [open constraints/$level.func.sdc]
set lines [split [read $constraints] "\n"]
close $constraints
set filtered [open $build_dir/views_$view.sdc w]
puts $filtered [join [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\s}] "\n"]
close $filtered

# parasitics on both sides of the constraints
# The port budgets count from arrivals with wires, and a load set after the parasitics
# is timed wrongly until they are read again.
proc annotate {} {
  if {$::source eq "cts"} {
    estimate_parasitics -placement
  } else {
    read_spef $::build_dir/$::source.spef
  }
}
set_parasitics
annotate
set ::clock_tree_built 1
read_sdc $build_dir/views_$view.sdc
set_propagated_clock [all_clocks]
annotate

# scan_en stays free, so that the top times the scan ports and the enable in shift mode
unset_case_analysis [get_ports $scan_enable]

report_worst_slack -max
report_worst_slack -min
report_clock_latency
write_timing_model -library_name ${top}_$view $build_dir/${top}_$view.lib
