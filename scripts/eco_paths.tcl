source flow/settings/common.tcl
source flow/settings/$::env(LEVEL).tcl

# worst setup and hold through the ECO's new cells, one corner a session
set corner $::env(ECO_PATHS_CORNER)
define_corners $corner
set tag [string toupper $corner]
foreach vt {LVT SLVT} {
  read_liberty -corner $corner $lib_dir/asap7sc7p5t_AO_${vt}_${tag}_nldm_211120.lib.gz
  read_liberty -corner $corner $lib_dir/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz
  read_liberty -corner $corner $lib_dir/asap7sc7p5t_OA_${vt}_${tag}_nldm_211120.lib.gz
  read_liberty -corner $corner $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${tag}_nldm_211120.lib.gz
  read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
}
read_liberty -corner $corner $lib_dir/asap7sc7p5t_INVBUF_RVT_${tag}_nldm_220122.lib.gz
read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_RVT_${tag}_nldm_220123.lib
foreach lib [concat $sram_libs $tile_dir/malva_tile_$tag.lib] {
  read_liberty -corner $corner $lib
}
read_verilog $::env(CHECK_DIR)/netlist.v
link_design $top
read_spef $build_dir/final.spef
set ::clock_tree_built 1
read_sdc constraints/$level.func.sdc
set_propagated_clock [all_clocks]

set through [get_pins -of_objects [get_cells $::env(ECO_PATHS_CELLS)] -filter "direction == output"]
puts "eco paths: [llength $through] output pins of new cells at $tag"
report_checks -through $through -path_delay max -fields {slew capacitance fanout} -digits 2
report_checks -through $through -path_delay min -digits 2
report_worst_slack -max -digits 2
report_worst_slack -min -digits 2
