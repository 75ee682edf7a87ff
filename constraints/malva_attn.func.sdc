# times in ps, loads in fF

# clock
create_clock -name clk -period 740 [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# scan_en is held low in functional operation
set_case_analysis 0 [get_ports scan_en]

# drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay

# The SRAM macros have a typical view only, so they carry 10% instead of 5%.
set sram_cells [get_lib_cells {*/fakeram_256x128 */fakeram7_64x256}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

# ports, from the mean clock arrival at the port registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# west stream input and east stream output
set ready [get_ports m_axis_tready]
set inputs [delete_from_list [all_inputs -no_clocks] $ready]
set_input_delay {*}$outside -max 330 $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max 300 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]

# east back-pressure
set_input_delay {*}$outside -max 370 $ready
set_input_delay {*}$outside -min 0 $ready

# scan ports
# scan_en is held low in this mode, so no flop takes its scan input and the chain ports
# carry no data. Their setup is timed in the shift mode, and hold stays timed here.
set_false_path -setup -from [get_ports scan_in*]
set_false_path -setup -to [get_ports scan_out*]
