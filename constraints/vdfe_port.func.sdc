# dsp clock
# every budget that scales with the clock is derived from this period, which the 1 GHz grade's copy changes alone
set dsp_period 1111
create_clock -name dsp_clk -period $dsp_period [get_ports dsp_clk]
set_clock_uncertainty -setup 33 [get_clocks dsp_clk]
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

# functional mode
# scan_en low selects the functional flip-flop inputs and opens the clock gates by their own enables
set_case_analysis 0 [get_ports scan_en]

# port drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival dsp_clk]

# boundary budget
# both sides of every partition port are registered, so the top's flip-flop, wires and repeaters get 70% of the
# period, rounded to the picosecond. At 1.111 ns inputs arrive 778 ps after the mean clock arrival, and outputs
# must reach their pins within 333 ps, an output delay of 778 ps; at 1.000 ns the budget is 700 ps.
set boundary [expr {round(0.7 * $dsp_period)}]
set port_inputs [get_ports {rst dp_clk_en lpi_idle hist_clear sym_* cfg_req_*}]
set_input_delay {*}$outside -max $boundary $port_inputs
set_input_delay {*}$outside -min 0 $port_inputs
set port_outputs [get_ports {dec_* dp_busy cfg_ack_*}]
set_output_delay {*}$outside -max $boundary $port_outputs
set_output_delay {*}$outside -min 0 $port_outputs

# scan chains
# the chains only move data in the shift mode. Here the inputs keep a timed path into the first flop of each chain,
# so that no scan input pin is left unconstrained, and the outputs are cut.
set_input_delay {*}$outside -max 555 [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max 555 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
# scan_out carries no functional value, because no chain shifts while scan_en is held low. The equivalence proof
# with scan_en low shows that no functional register depends on the chains.
set_false_path -to [get_ports scan_out*]
