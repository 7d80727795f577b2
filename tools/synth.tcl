# Synthesis of one level with gatesyn; the make include sets the environment.

set top $::env(SYNTH_TOP)
set out_dir $::env(SYNTH_OUT)
set_thread_count $::env(SYNTH_THREADS)

# libraries
# Standard cells first, since the first library sets the time unit (ps). The SRAM views
# are in ns and come last.
read_liberty {*}$::env(SYNTH_LIBS)
read_liberty {*}$::env(SYNTH_MACRO_LIBS)
read_lef {*}$::env(SYNTH_LEFS)

# cells
# Only DFFHQNx1 to x3 have a scan twin (SDFHx1 to x3), so every other flip-flop and latch
# is barred. Clock gates and the reset synchronizer cells are only instantiated.
set_dont_use $::env(SYNTH_DONT_USE)

# registers
# Registers keep their names and polarity, so that the swap to scan flops and the
# register-by-register checks find every one of them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# design
set rtl_options [list -top $top]
foreach parameter $::env(SYNTH_PARAMETERS) {
    lappend rtl_options -parameter $parameter
}
foreach module $::env(SYNTH_BLACKBOXES) {
    lappend rtl_options -blackbox $module
}
read_rtl {*}$rtl_options {*}$::env(SYNTH_FILES)

# constraints
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# The inner stages guide the equivalence check and leave the netlist as it is.
synthesize -effort $::env(SYNTH_EFFORT) -stages $out_dir/stages

report_results > $out_dir/$top.results.txt
report_cell_usage > $out_dir/$top.cells.txt
report_estimate > $out_dir/$top.estimate.txt
report_checks -path_count 20 > $out_dir/$top.paths.txt
write_netlist $out_dir/$top.v
