source flow/settings/common.tcl
source flow/settings/$::env(LEVEL).tcl

load_stage scan_swap
set_routing_layers -signal $signal_layers -clock $clock_layers

# port buffers
buffer_ports -inputs -outputs -buffer_cell $port_buffer

# global placement
global_placement -timing_driven -skip_io -density $place_density
estimate_parasitics -placement

# electrical repair and legal rows
repair_design
repair_tie_fanout -separation 1 [lindex $tie_low 0]/[lindex $tie_low 1]
repair_tie_fanout -separation 1 [lindex $tie_high 0]/[lindex $tie_high 1]
detailed_placement

# setup repair against ideal clocks
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
detailed_placement
check_placement

run_hook place
write_db $build_dir/place.odb
