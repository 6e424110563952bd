# The 125 MHz grade (specification, section Speed grade at 125 MHz): release 1.0's shift constraints,
# with the bound on the register port's paths into the core at the grade's core period of 8.0 ns.
# clocks
# the tester drives both clock pins in phase while shifting, so the two clocks are timed together and the
# lockup latch between them is checked like any other stage of its chain
set shift_period 40.0
create_clock -name core_clk -period $shift_period [get_ports core_clk]
create_clock -name reg_clk -period $shift_period [get_ports reg_clk]
set_clock_uncertainty -setup 0.25 [get_clocks core_clk]
set_clock_uncertainty -setup 0.75 [get_clocks reg_clk]
set_clock_uncertainty -hold 0.05 [get_clocks {core_clk reg_clk}]

# on-chip variation
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# test pins
# both pins are high for the whole shift. Every flop then takes its scan input, the clock gates are open,
# the macros are disabled and the flops' resets come straight from the reset pins
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.015 [all_outputs]

# budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival core_clk]
set register_edge [at_mean_arrival reg_clk]

# core ports and chains
set core_inputs [get_ports {
    core_rst_n tdc_valid[*] tdc_code[*] epoch tag_ready test_mode scan_en scan_in[*]
}]
set core_outputs [get_ports {
    tag_valid tag_time[*] tag_channel[*] tag_flag
    scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]
}]
set_input_delay {*}$core_edge -max 10.0 $core_inputs
set_input_delay {*}$core_edge -min 0.0 $core_inputs
set_output_delay {*}$core_edge -max 10.0 $core_outputs
set_output_delay {*}$core_edge -min 0.0 $core_outputs

# register port
# chain 0 ends on the register port's flops, so its output counts from reg_clk
set register_inputs [get_ports {reg_rst_n reg_req reg_write reg_addr[*] reg_wdata[*]}]
set register_outputs [get_ports {reg_ack reg_rdata[*] scan_out[0]}]
set_input_delay {*}$register_edge -max 10.0 $register_inputs
set_input_delay {*}$register_edge -min 0.0 $register_inputs
set_output_delay {*}$register_edge -max 10.0 $register_outputs
set_output_delay {*}$register_edge -min 0.0 $register_outputs

# register port to core
# while shifting every flop takes its scan input, so the handshake's paths between the two clocks carry
# nothing. They keep the bounds of operation, and their hold against the other clock's tree is not checked
set register_to_core [get_cells {
    u_register_port.request_q* u_register_port.hold_write_q*
    u_register_port.hold_address_q* u_register_port.hold_wdata_q*
}]
set_max_delay 8.0 -ignore_clock_latency -from $register_to_core -to [get_clocks core_clk]
set_false_path -hold -from $register_to_core -to [get_clocks core_clk]

# core to register port
# the acknowledge and read data paths back to the port are bounded the same way
set core_to_register [get_cells {u_registers.acknowledge_q* u_registers.read_hold_q*}]
set_max_delay 25.0 -ignore_clock_latency -from $core_to_register -to [get_clocks reg_clk]
set_false_path -hold -from $core_to_register -to [get_clocks reg_clk]
