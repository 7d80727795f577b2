# fcor_shard, functional mode (ps, fF)

set period 714

# core_clk
create_clock -name core_clk -period $period [get_ports core_clk]
set_clock_uncertainty -setup 21 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# test controls
# Scan and the clock-gate test enables are off in the functional mode.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM views are characterized at the typical corner only, so their arcs take 10%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeregfile_64x64 */fakeram7_64x256}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeregfile_64x64 */fakeram7_64x256}]

# boundary
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# Port budgets come from the top's timing. The top launches the key buses from a register
# in the center and the shard registers them at its pins, so a shard input may use 30% of
# the period inside the shard (pin buffer, wire to the input register, setup) and the rest
# is the top's (clock to output, about 300 um of channel wire, repeaters). Outputs come
# from registers and get the same split, so the input and output delays are 70% of the
# period. The alert and management chain inputs run through the hop's merge into the
# chain output register, which must fit in the same 30%. Delays count from the mean clock
# arrival at the port registers.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]
set port_delay [expr {0.7 * $period}]

# source lane (north edge)
set src_inputs [get_ports {src_valid src_key[*] src_row[*] src_set[*] src_flags[*] src_payload src_time[*] src_tick src_has_key src_cfg}]
set_input_delay {*}$outside -max $port_delay $src_inputs
set_input_delay {*}$outside -min 0 $src_inputs
set_output_delay {*}$outside -max $port_delay [get_ports src_credit]
set_output_delay {*}$outside -min 0 [get_ports src_credit]

# destination lane (south edge)
set dst_inputs [get_ports {dst_valid dst_key[*] dst_row[*] dst_set[*] dst_flags[*] dst_payload dst_time[*] dst_tick dst_has_key dst_cfg}]
set_input_delay {*}$outside -max $port_delay $dst_inputs
set_input_delay {*}$outside -min 0 $dst_inputs
set_output_delay {*}$outside -max $port_delay [get_ports dst_credit]
set_output_delay {*}$outside -min 0 [get_ports dst_credit]

# alert chain
set alert_inputs [get_ports {alert_in_valid alert_in_data[*] alert_out_ready}]
set alert_outputs [get_ports {alert_in_ready alert_out_valid alert_out_data[*]}]
set_input_delay {*}$outside -max $port_delay $alert_inputs
set_input_delay {*}$outside -min 0 $alert_inputs
set_output_delay {*}$outside -max $port_delay $alert_outputs
set_output_delay {*}$outside -min 0 $alert_outputs

# management chain
set mgmt_inputs [get_ports {mgmt_req_in_valid mgmt_req_in_hops[*] mgmt_req_in_addr[*] mgmt_rsp_in_valid mgmt_rsp_in_data[*]}]
set mgmt_outputs [get_ports {mgmt_req_out_valid mgmt_req_out_hops[*] mgmt_req_out_addr[*] mgmt_rsp_out_valid mgmt_rsp_out_data[*]}]
set_input_delay {*}$outside -max $port_delay $mgmt_inputs
set_input_delay {*}$outside -min 0 $mgmt_inputs
set_output_delay {*}$outside -max $port_delay $mgmt_outputs
set_output_delay {*}$outside -min 0 $mgmt_outputs

# reset and status
set_input_delay {*}$outside -max $port_delay [get_ports core_rst_n]
set_input_delay {*}$outside -min 0 [get_ports core_rst_n]
set_output_delay {*}$outside -max $port_delay [get_ports init_done]
set_output_delay {*}$outside -min 0 [get_ports init_done]

# scan data
set_input_delay {*}$outside -max $port_delay [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max $port_delay [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
