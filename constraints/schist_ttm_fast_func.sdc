# The 125 MHz grade (specification, section Speed grade at 125 MHz): the functional constraints of
# release 1.0 with the core clock at 8.0 ns. The port budgets stay in ns as at 117.5 MHz, since the
# neighbours' own paths do not change with the period, and the crossing bounds follow the core period.
# clocks
set core_period 8.0
set register_period 25.0
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name reg_clk -period $register_period [get_ports reg_clk]
set_clock_uncertainty -setup 0.25 [get_clocks core_clk]
set_clock_uncertainty -setup 0.75 [get_clocks reg_clk]
set_clock_uncertainty -hold 0.05 [get_clocks {core_clk reg_clk}]

# on-chip variation
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# test pins
# both pins are held low in operation, so the reset synchronizers are in use, the clock gates follow their
# enables and the chain ends, which the layout gates with scan_en, are constant
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.015 [all_outputs]

# budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival core_clk]
set register_edge [at_mean_arrival reg_clk]

# tdc channels
set tdc_inputs [get_ports {tdc_valid[*] tdc_code[*] epoch}]
set_input_delay {*}$core_edge -max 3.4 $tdc_inputs
set_input_delay {*}$core_edge -min 0.0 $tdc_inputs

# tag stream
set tag_outputs [get_ports {tag_valid tag_time[*] tag_channel[*] tag_flag}]
set_output_delay {*}$core_edge -max 4.25 $tag_outputs
set_output_delay {*}$core_edge -min 0.0 $tag_outputs
set_input_delay {*}$core_edge -max 4.25 [get_ports tag_ready]
set_input_delay {*}$core_edge -min 0.0 [get_ports tag_ready]

# register port
set register_inputs [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set register_outputs [get_ports {reg_ack reg_rdata[*]}]
set_input_delay {*}$register_edge -max 11.0 $register_inputs
set_input_delay {*}$register_edge -min 0.0 $register_inputs
set_output_delay {*}$register_edge -max 11.0 $register_outputs
set_output_delay {*}$register_edge -min 0.0 $register_outputs

# test ports
set test_inputs [get_ports {test_mode scan_en scan_in[*]}]
set_input_delay {*}$core_edge -max 10.0 $test_inputs
set_input_delay {*}$core_edge -min 0.0 $test_inputs
set_output_delay {*}$core_edge -max 10.0 [get_ports {scan_out[*]}]
set_output_delay {*}$core_edge -min 0.0 [get_ports {scan_out[*]}]

# resets
# each reset asserts asynchronously and reaches only the two flops of its reset synchronizer. The bound of
# one period of that clock keeps the release ahead of the next edge, and hold is not checked because the
# release may land anywhere in the cycle and the second stage resolves it
set_max_delay $core_period -ignore_clock_latency -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]
set_max_delay $register_period -ignore_clock_latency -from [get_ports reg_rst_n]
set_false_path -hold -from [get_ports reg_rst_n]

# register port to core
# the request level enters the core through a two-flop synchronizer. The write flag, address and data are
# held from before the request rises until the acknowledge returns, and the core reads them only after its
# synchronized request, so one core period bounds them all and hold is not checked
set register_to_core [get_cells {
    u_register_port.request_q* u_register_port.hold_write_q*
    u_register_port.hold_address_q* u_register_port.hold_wdata_q*
}]
set_max_delay $core_period -ignore_clock_latency -from $register_to_core -to [get_clocks core_clk]
set_false_path -hold -from $register_to_core -to [get_clocks core_clk]

# core to register port
# the acknowledge level enters the port through a two-flop synchronizer, and the read data stays in its
# holding register until the next request, so the port loads it only after the synchronized acknowledge.
# One period of reg_clk bounds both, and hold is not checked
set core_to_register [get_cells {u_registers.acknowledge_q* u_registers.read_hold_q*}]
set_max_delay $register_period -ignore_clock_latency -from $core_to_register -to [get_clocks reg_clk]
set_false_path -hold -from $core_to_register -to [get_clocks reg_clk]
