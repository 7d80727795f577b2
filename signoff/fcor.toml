# fcor top level: sign-off configuration
include = "signoff/fcor.limits.toml"
design = "designs/fcor.json"
# The timing audit of a full-size level needs more than the tools' standard time.
patience = 3

[files]
synth = "build/fcor/synth/fcor.v"
def = "build/fcor/results/asap7/fcor/eco/6_final.def"
gds = "build/fcor/results/asap7/fcor/eco/6_final.gds"

# The scan ports carry nothing in the functional mode; 10% of the period outside keeps
# the path from the chain ends in the center to the west pins bounded.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_pct = [0, 10]
output_pct = [0, 10]

# In shift mode every data port keeps half of the 10 ns period outside.
[[timing.port]]
name = ["desc_*", "alert_*", "reg_req", "reg_write", "reg_addr*", "reg_wdata*", "reg_ack", "reg_rdata*", "scan_in*", "scan_out*"]
modes = ["shift"]
input_pct = [0, 50]
output_pct = [0, 50]

[[mode]]
name = "func"
sdc = ["flow/sdc/fcor_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/fcor_shift.sdc"]

[[macro]]
name = "fakeregfile_64x64"
lef = "build/kit/lef/fakeregfile_64x64.lef"
lib = { typical = "build/kit/lib/fakeregfile_64x64_typical.lib" }
model = ["rtl/macros/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeram7_64x256"
lef = "build/kit/lef/fakeram7_64x256.lef"
lib = { typical = "build/kit/lib/fakeram7_64x256_typical.lib" }
model = ["rtl/macros/fakeram7_64x256.sv"]

# The shard partition, hardened on its own. Until it is routed, its LEF and Liberty are
# trial views written from its placement (make shard-views), without its clock tree.
[[macro]]
name = "fcor_shard"
lef = "build/fcor_shard_views/fcor_shard.lef"
gds = "build/fcor_shard/results/asap7/fcor_shard/eco/6_final.gds"
lib = { slow = "build/fcor_shard_views/fcor_shard_slow.lib", typical = "build/fcor_shard_views/fcor_shard_typical.lib", fast = "build/fcor_shard_views/fcor_shard_fast.lib" }

# Scan flip-flops are swapped in after the floorplan and stitched after global placement,
# so the RTL's scan ports are tied off and the layout rewires them.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched in the layout flow"

# Clock-domain crossings (the specification, section Registers and the clock crossing)
# The chain ends are read only by the tester, which shifts with one clock.
[[crossing]]
scheme = "other"
from = ["u_reg_front.*"]
to = ["scan_out"]
reason = "last flip-flops of scan chains; scan_out carries nothing in the functional mode"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_front.xfer_req", "u_regs.xfer_ack"]
reason = "request and acknowledge of the register handshake, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_reg_front.xfer_write", "u_reg_front.xfer_addr", "u_reg_front.xfer_wdata", "u_regs.xfer_rdata"]
reason = "held from before the request until after the acknowledge, and taken on the synchronized edge"

[[crossing]]
scheme = "reset"
from = ["reg_rst_n"]
to = ["u_reg_front.u_reset_sync.u_stage1", "u_reg_front.u_reset_sync.u_stage2"]
reason = "register port reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset.u_sync.u_stage1", "u_core_reset.u_sync.u_stage2",
      "u_reg_front.u_core_state_sync.u_stage1", "u_reg_front.u_core_state_sync.u_stage2"]
reason = "core reset synchronizer, and the core-in-reset flag's synchronizer in the register clock"

# Each reset synchronizer has a test bypass mux, which synthesis merges into complex gates
# (OA222); with test_mode at 0 it passes the synchronized reset alone, but the structure
# still joins the raw reset to the registers behind it.
[[crossing]]
scheme = "other"
from = ["core_rst_n", "reg_rst_n"]
reason = "raw reset through the test bypass of its synchronizer, closed while test_mode is 0"

# Bits 319 to 312 of a descriptor are reserved and ignored (the interface description,
# section Descriptor interface).
[[allow]]
what = "unread_input"
names = ["desc_data[312]", "desc_data[313]", "desc_data[314]", "desc_data[315]",
         "desc_data[316]", "desc_data[317]", "desc_data[318]", "desc_data[319]"]
reason = "reserved descriptor bits, ignored"
