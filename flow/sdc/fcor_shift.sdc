# fcor, scan shift mode (ps, fF)

set period 10000

# core_clk and reg_clk
# The tester pulses both clocks together while shifting, so the chains that pass from
# one domain to the other are timed as ordinary paths with their hold checks.
create_clock -name core_clk -period $period [get_ports core_clk]
create_clock -name reg_clk -period $period [get_ports reg_clk]
set_clock_uncertainty -setup 21 [get_clocks {core_clk reg_clk}]
set_clock_uncertainty -hold 8 [get_clocks {core_clk reg_clk}]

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

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set reg_outside [at_mean_arrival reg_clk]
set port_delay [expr {0.5 * $period}]

# scan data
set_input_delay {*}$core_outside -max $port_delay [get_ports {scan_in[*]}]
set_input_delay {*}$core_outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$core_outside -max $port_delay [get_ports {scan_out[*]}]
set_output_delay {*}$core_outside -min 0 [get_ports {scan_out[*]}]

# functional crossings
# While shifting, scan_en selects SI at every scan flip-flop, so none of them captures its D
# input, and the functional crossings between the clocks, which end on D pins, carry
# nothing. They keep a bound of one period and lose their hold check in this mode. The
# chain hops from one clock to the other end on SI pins and stay timed with their hold
# checks; flip-flops without a scan input (the reset synchronizers) keep every check.
proc scan_d_pins {clock} {
    set found {}
    foreach pin [all_registers -clock $clock -data_pins] {
        if {[get_property $pin lib_pin_name] ne "D"} continue
        if {![string match SDF* [get_property [get_cells -of_objects $pin] ref_name]]} continue
        lappend found $pin
    }
    return $found
}
set core_scan_d [scan_d_pins core_clk]
set reg_scan_d [scan_d_pins reg_clk]
set_max_delay $period -ignore_clock_latency -from [get_clocks reg_clk] -to $core_scan_d
set_false_path -hold -from [get_clocks reg_clk] -to $core_scan_d
set_max_delay $period -ignore_clock_latency -from [get_clocks core_clk] -to $reg_scan_d
set_false_path -hold -from [get_clocks core_clk] -to $reg_scan_d

# resets
# The tester holds both resets released for the whole load and unload, or the chains would
# clear as they shift. In test mode a reset bypasses its synchronizer and reaches reg_ack
# through gates alone, which would otherwise show as a path from port to port.
set_case_analysis 1 [get_ports {core_rst_n reg_rst_n}]

# functional ports
set_input_delay {*}$core_outside -max $port_delay [get_ports {desc_valid desc_data[*] alert_ready}]
set_input_delay {*}$core_outside -min 0 [get_ports {desc_valid desc_data[*] alert_ready}]
set_output_delay {*}$core_outside -max $port_delay [get_ports {desc_ready alert_valid alert_data[*]}]
set_output_delay {*}$core_outside -min 0 [get_ports {desc_ready alert_valid alert_data[*]}]
set_input_delay {*}$reg_outside -max $port_delay [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set_input_delay {*}$reg_outside -min 0 [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set_output_delay {*}$reg_outside -max $port_delay [get_ports {reg_ack reg_rdata[*]}]
set_output_delay {*}$reg_outside -min 0 [get_ports {reg_ack reg_rdata[*]}]
