`verilator_config
// shared package: each unit uses only part of it
lint_off -rule UNUSEDPARAM -file "*rtl/common/fcor_pkg.sv"
// scan inputs reach the flops only after stitching in the layout
lint_off -rule UNUSEDSIGNAL -file "*rtl/shard/fcor_shard.sv" -match "*scan_*"
// the spare bits of a context are written as zero and never read
lint_off -rule UNUSEDSIGNAL -file "*rtl/shard/fcor_context.sv" -match "*'base'*"
