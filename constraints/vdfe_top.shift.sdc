# shift clocks
create_clock -name dsp_clk -period 10000 [get_ports dsp_clk]
create_clock -name mgmt_clk -period 10000 [get_ports mgmt_clk]
set_clock_uncertainty -setup 120 [all_clocks]
set_clock_uncertainty -hold 5 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

set_max_transition 100 [current_design]

# shift mode
# scan_en high selects the scan inputs of every flip-flop and holds the clock gates open
set_case_analysis 1 [get_ports scan_en]
# scan_mode high takes the resets from their pins, past the synchronizers
set_case_analysis 1 [get_ports scan_mode]
# the tester keeps both resets released while it shifts, so they are constant here and timed in the functional mode
set_case_analysis 1 [get_ports {dsp_rst_n mgmt_rst_n}]

# port drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [get_ports dec*]
set_load 5 [get_ports {cfg_rx_ready cfg_tx_data* cfg_tx_valid lpi_quiet* scan_out*}]

source /opt/signoff/sdc.tcl
set dsp_outside [at_mean_arrival dsp_clk]
set mgmt_outside [at_mean_arrival mgmt_clk]

# dsp_clk ports
set dsp_inputs [get_ports {sym* lpi_req*}]
set_input_delay {*}$dsp_outside -max 2000 $dsp_inputs
set_input_delay {*}$dsp_outside -min 0 $dsp_inputs
set dsp_outputs [get_ports {dec* lpi_quiet*}]
set_output_delay {*}$dsp_outside -max 2000 $dsp_outputs
set_output_delay {*}$dsp_outside -min 0 $dsp_outputs

# mgmt_clk ports
set mgmt_inputs [get_ports {cfg_rx_data* cfg_rx_valid cfg_tx_ready}]
set_input_delay {*}$mgmt_outside -max 2000 $mgmt_inputs
set_input_delay {*}$mgmt_outside -min 0 $mgmt_inputs
set mgmt_outputs [get_ports {cfg_rx_ready cfg_tx_data* cfg_tx_valid}]
set_output_delay {*}$mgmt_outside -max 2000 $mgmt_outputs
set_output_delay {*}$mgmt_outside -min 0 $mgmt_outputs

# scan chains
# a chain never mixes clocks. Chains 0 to 34 hold dsp_clk registers and chain 35 the top's mgmt_clk registers, so
# each chain's ports are timed against that clock.
set mgmt_chain 35
for {set chain 0} {$chain < 36} {incr chain} {
    set outside [expr {$chain == $mgmt_chain ? $mgmt_outside : $dsp_outside}]
    set_input_delay {*}$outside -max 2000 [get_ports "scan_in\[$chain\]"]
    set_input_delay {*}$outside -min 0 [get_ports "scan_in\[$chain\]"]
    set_output_delay {*}$outside -max 2000 [get_ports "scan_out\[$chain\]"]
    set_output_delay {*}$outside -min 0 [get_ports "scan_out\[$chain\]"]
}

# clock crossing
# the two shift clocks stay asynchronous, as in the functional mode. No chain crosses between them, and the
# functional paths that do are bounded to one functional dsp_clk period with no hold check, as there.
set dsp_period 1111
set_max_delay $dsp_period -ignore_clock_latency -from [get_clocks mgmt_clk] -to [get_clocks dsp_clk]
set_false_path -hold -from [get_clocks mgmt_clk] -to [get_clocks dsp_clk]
# the response side, bounded as above
set_max_delay $dsp_period -ignore_clock_latency -from [get_clocks dsp_clk] -to [get_clocks mgmt_clk]
set_false_path -hold -from [get_clocks dsp_clk] -to [get_clocks mgmt_clk]
