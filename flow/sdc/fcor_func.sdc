# fcor, functional mode (ps, fF)

set core_period 714
set reg_period 10000

# core_clk
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 21 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# reg_clk
create_clock -name reg_clk -period $reg_period [get_ports reg_clk]
set_clock_uncertainty -setup 21 [get_clocks reg_clk]
set_clock_uncertainty -hold 8 [get_clocks reg_clk]

# crossings
# The clocks are asynchronous. Every crossing is a two-flop synchronizer or data held
# stable by a synchronized handshake, so its path is bounded by one core_clk period
# instead of being timed as a single-cycle path, and has no hold check.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks reg_clk]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks core_clk]

# test controls
# Scan, the reset bypasses and the clock-gate test enables are off in the functional mode.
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

# Port budgets count from the mean clock arrival at the port registers.
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set reg_outside [at_mean_arrival reg_clk]

# resets
# Both resets are asserted asynchronously and released through their synchronizers,
# so their paths into the synchronizers' clear pins are bounded like the crossings and
# have no hold check. reg_ack also falls straight from the register reset's assertion,
# which is asynchronous to the host by definition, so that path keeps only its register
# bound.
set reset_ports [get_ports {core_rst_n reg_rst_n}]
set clear_pins [all_registers -async_pins]
set_max_delay $core_period -from $reset_ports -to $clear_pins
set_false_path -hold -from $reset_ports

# With test_mode at 0 each synchronizer's bypass mux passes only the synchronized reset,
# so no reset port reaches a register's data pin in this mode. Synthesis merges the mux
# into complex gates (OA222), through which the timer cannot carry the case analysis, and
# the port then seems to reach the synchronous resets of both domains. Those paths keep
# a bound of the register clock's period instead of the crossing bound.
set clear_names [lmap pin $clear_pins {get_full_name $pin}]
set sync_pins {}
foreach pin [all_registers -data_pins] {
    if {[get_full_name $pin] ni $clear_names} {
        lappend sync_pins $pin
    }
}
set_max_delay $reg_period -from $reset_ports -to $sync_pins

# descriptor
set_input_delay {*}$core_outside -max 320 [get_ports {desc_valid desc_data[*]}]
set_input_delay {*}$core_outside -min 0 [get_ports {desc_valid desc_data[*]}]
set_output_delay {*}$core_outside -max 320 [get_ports desc_ready]
set_output_delay {*}$core_outside -min 0 [get_ports desc_ready]

# alert
set_input_delay {*}$core_outside -max 285 [get_ports alert_ready]
set_input_delay {*}$core_outside -min 0 [get_ports alert_ready]
set_output_delay {*}$core_outside -max 285 [get_ports {alert_valid alert_data[*]}]
set_output_delay {*}$core_outside -min 0 [get_ports {alert_valid alert_data[*]}]

# register port
set_input_delay {*}$reg_outside -max 5000 [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set_input_delay {*}$reg_outside -min 0 [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set_output_delay {*}$reg_outside -max 5000 [get_ports {reg_ack reg_rdata[*]}]
set_output_delay {*}$reg_outside -min 0 [get_ports {reg_ack reg_rdata[*]}]

# scan data
# The scan pins carry no data in this mode (scan_en is held at 0), and the chains end in the
# center, about 470 um from the west pins, so the budget outside is 10% of the period: the
# path stays bounded without taking the tester's shift timing into the functional clock.
set_input_delay {*}$core_outside -max 72 [get_ports {scan_in[*]}]
set_input_delay {*}$core_outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$core_outside -max 72 [get_ports {scan_out[*]}]
set_output_delay {*}$core_outside -min 0 [get_ports {scan_out[*]}]

# scan hops between shards
# With scan_en held at 0 a shard's scan_in reaches only the SI inputs of scan flip-flops
# whose SE is 0, so no data takes the hops of the chains between shards in this mode (the
# shard's equivalence proof holds scan_en at 0 and finds scan_in unread). The shards'
# timing views cannot carry that condition, and the hop from u_shard2 to u_shard5 crosses
# the center, so setup is not timed on them here; shift mode times it. Hold stays timed.
set_false_path -setup -to [get_pins {u_shard*/scan_in[*]}]

