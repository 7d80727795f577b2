`verilator_config
// shared package: each unit uses only part of it
lint_off -rule UNUSEDPARAM -file "*rtl/common/fcor_pkg.sv"
// the reserved descriptor byte is ignored
lint_off -rule UNUSEDSIGNAL -file "*rtl/top/fcor_ingress.sv" -match "*desc_data*"
// only the top bits of h * 6 are the shard
lint_off -rule UNUSEDSIGNAL -file "*rtl/top/fcor_shard_select.sv" -match "*product*"
// chain ends on the outer edges of u_shard0 and u_shard5
lint_off -rule UNUSEDSIGNAL -file "*rtl/top/fcor.sv" -match "*alert_in_ready*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/top/fcor.sv" -match "*mgmt_req_out_*"
// bench models
lint_off -rule DECLFILENAME -file "*tb/unit/top/*"
