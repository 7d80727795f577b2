`verilator_config
// shared package: each unit uses only part of it
lint_off -rule UNUSEDPARAM -file "*rtl/common/fcor_pkg.sv"
// bench models of the kit cells
lint_off -rule DECLFILENAME -file "*tb/unit/top/fcor_kit_cells.sv"
// the sizing parameter keeps the package's name, so that the shard passes it through
lint_off -rule VARHIDDEN -file "*rtl/shard/fcor_sketch.sv" -match "*LANES*"
