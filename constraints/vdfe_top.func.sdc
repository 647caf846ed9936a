# dsp clock
# every budget that scales with the clock is derived from this period, which the 1 GHz grade's copy changes alone
set dsp_period 1111
create_clock -name dsp_clk -period $dsp_period [get_ports dsp_clk]
set_clock_uncertainty -setup 33 [get_clocks dsp_clk]
set_clock_uncertainty -hold 5 [get_clocks dsp_clk]

# management clock
create_clock -name mgmt_clk -period 4000 [get_ports mgmt_clk]
set_clock_uncertainty -setup 120 [get_clocks mgmt_clk]
set_clock_uncertainty -hold 5 [get_clocks mgmt_clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

set_max_transition 100 [current_design]

# functional mode
# scan_en low selects the functional flip-flop inputs and opens the clock gates by their own enables
set_case_analysis 0 [get_ports scan_en]
# scan_mode low takes every reset from its synchronizer rather than from the pin
set_case_analysis 0 [get_ports scan_mode]

# port drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [get_ports dec*]
set_load 5 [get_ports {cfg_rx_ready cfg_tx_data* cfg_tx_valid lpi_quiet* scan_out*}]

source /opt/signoff/sdc.tcl
set dsp_outside [at_mean_arrival dsp_clk]
set mgmt_outside [at_mean_arrival mgmt_clk]

# symbol buses
set_input_delay {*}$dsp_outside -max 445 [get_ports sym*]
set_input_delay {*}$dsp_outside -min 0 [get_ports sym*]

# decision buses
set_output_delay {*}$dsp_outside -max 555 [get_ports dec*]
set_output_delay {*}$dsp_outside -min 0 [get_ports dec*]

# low-power idle
set_input_delay {*}$dsp_outside -max 500 [get_ports lpi_req*]
set_input_delay {*}$dsp_outside -min 0 [get_ports lpi_req*]
set_output_delay {*}$dsp_outside -max 500 [get_ports lpi_quiet*]
set_output_delay {*}$dsp_outside -min 0 [get_ports lpi_quiet*]

# configuration streams
set cfg_inputs [get_ports {cfg_rx_data* cfg_rx_valid cfg_tx_ready}]
set_input_delay {*}$mgmt_outside -max 1800 $cfg_inputs
set_input_delay {*}$mgmt_outside -min 0 $cfg_inputs
set cfg_outputs [get_ports {cfg_rx_ready cfg_tx_data* cfg_tx_valid}]
set_output_delay {*}$mgmt_outside -max 1800 $cfg_outputs
set_output_delay {*}$mgmt_outside -min 0 $cfg_outputs

# scan chains
# the chains only move data in the shift mode. Here each port is given its chain's clock, the inputs keep a timed
# path into the first flop of each chain, so that no scan input pin is left unconstrained, and the outputs are cut.
set mgmt_chain 35
for {set chain 0} {$chain < 36} {incr chain} {
    set outside [expr {$chain == $mgmt_chain ? $mgmt_outside : $dsp_outside}]
    set_input_delay {*}$outside -max 555 [get_ports "scan_in\[$chain\]"]
    set_input_delay {*}$outside -min 0 [get_ports "scan_in\[$chain\]"]
    set_output_delay {*}$outside -max 555 [get_ports "scan_out\[$chain\]"]
    set_output_delay {*}$outside -min 0 [get_ports "scan_out\[$chain\]"]
}
# scan_out carries no functional value, because no chain shifts while scan_en is held low. The equivalence proof
# with scan_en low shows that no functional register depends on the chains.
set_false_path -to [get_ports scan_out*]

# resets
# both resets are asynchronous and reach only the reset synchronizers, which assert at once and release on their
# own clock. The pins are bounded to one dsp_clk period and have no removal check.
set_max_delay $dsp_period -ignore_clock_latency -from [get_ports {dsp_rst_n mgmt_rst_n}]
set_false_path -hold -from [get_ports {dsp_rst_n mgmt_rst_n}]

# configuration crossing
# dsp_clk and mgmt_clk are asynchronous. Every path between them ends on a synchronizer's first stage or on request
# and response fields that the synchronized handshake holds stable, so each is bounded to one dsp_clk period and has
# no hold check.
set_max_delay $dsp_period -ignore_clock_latency -from [get_clocks mgmt_clk] -to [get_clocks dsp_clk]
set_false_path -hold -from [get_clocks mgmt_clk] -to [get_clocks dsp_clk]
# the response side, bounded as above
set_max_delay $dsp_period -ignore_clock_latency -from [get_clocks dsp_clk] -to [get_clocks mgmt_clk]
set_false_path -hold -from [get_clocks dsp_clk] -to [get_clocks mgmt_clk]
