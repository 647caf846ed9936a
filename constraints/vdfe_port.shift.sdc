# shift clock
create_clock -name dsp_clk -period 10000 [get_ports dsp_clk]
set_clock_uncertainty -setup 120 [get_clocks dsp_clk]
set_clock_uncertainty -hold 5 [get_clocks dsp_clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# the SRAMs ship a typical view alone, so they take twice the derate of the cells
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram7_128x64 */fakeram_256x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram7_128x64 */fakeram_256x64}]

set_max_transition 100 [current_design]

# shift mode
# scan_en high selects the scan inputs of every flip-flop and holds the clock gates open
set_case_analysis 1 [get_ports scan_en]

# port drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival dsp_clk]

# tester budget
set port_inputs [get_ports {rst dp_clk_en lpi_idle hist_clear sym_* cfg_req_* scan_in*}]
set_input_delay {*}$outside -max 2000 $port_inputs
set_input_delay {*}$outside -min 0 $port_inputs
set_output_delay {*}$outside -max 2000 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
