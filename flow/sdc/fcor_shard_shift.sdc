# fcor_shard, scan shift mode (ps, fF)

set period 10000

# core_clk
create_clock -name core_clk -period $period [get_ports core_clk]
set_clock_uncertainty -setup 21 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# test controls
# Shift holds test mode and the scan enable for the whole load and unload.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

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

# Every data port keeps the functional split of the period (70% outside the shard), so
# the scan hops between abutting shards get the same share as the functional ones.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]
set port_delay [expr {0.7 * $period}]

# scan data
set_input_delay {*}$outside -max $port_delay [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max $port_delay [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

# functional inputs
set data_inputs [get_ports {src_valid src_key[*] src_row[*] src_set[*] src_flags[*] src_payload src_time[*] src_tick src_has_key src_cfg
                            dst_valid dst_key[*] dst_row[*] dst_set[*] dst_flags[*] dst_payload dst_time[*] dst_tick dst_has_key dst_cfg
                            alert_in_valid alert_in_data[*] alert_out_ready
                            mgmt_req_in_valid mgmt_req_in_hops[*] mgmt_req_in_addr[*] mgmt_rsp_in_valid mgmt_rsp_in_data[*]
                            core_rst_n}]
set_input_delay {*}$outside -max $port_delay $data_inputs
set_input_delay {*}$outside -min 0 $data_inputs

# functional outputs
set data_outputs [get_ports {src_credit dst_credit init_done alert_in_ready alert_out_valid alert_out_data[*]
                             mgmt_req_out_valid mgmt_req_out_hops[*] mgmt_req_out_addr[*] mgmt_rsp_out_valid mgmt_rsp_out_data[*]}]
set_output_delay {*}$outside -max $port_delay $data_outputs
set_output_delay {*}$outside -min 0 $data_outputs
