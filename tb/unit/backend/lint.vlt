`verilator_config
// shared package: each unit uses only part of it
lint_off -rule UNUSEDPARAM -file "*rtl/common/fcor_pkg.sv"
// scan inputs reach the flops only after stitching in the layout
lint_off -rule UNUSEDSIGNAL -file "*rtl/shard/fcor_shard.sv" -match "*scan_*"
// the spare bits of a context are written as zero and never read
lint_off -rule UNUSEDSIGNAL -file "*rtl/shard/fcor_context.sv" -match "*'update9_context'*"
// L9 takes the window length as the last count before the clear, computed at L8
lint_off -rule UNUSEDSIGNAL -file "*rtl/shard/fcor_context.sv" -match "*'update9_entry'*"
// bench models of the kit cells behind the clock gate wrapper
lint_off -rule DECLFILENAME -file "*tb/unit/top/fcor_kit_cells.sv"
// the sizing parameter keeps the package's name, so that the shard passes it through
lint_off -rule VARHIDDEN -file "*rtl/shard/fcor_sketch.sv" -match "*LANES*"
