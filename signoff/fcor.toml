# fcor top level: sign-off configuration
include = "signoff/fcor.limits.toml"
design = "designs/fcor.json"

[files]
synth = "build/fcor/synth/fcor.v"
def = "build/fcor/results/asap7/fcor/base/6_final.def"
gds = "build/fcor/results/asap7/fcor/base/6_final.gds"

# The scan ports carry nothing in the functional mode; 10% of the period outside keeps
# the path from the chain ends in the center to the west pins bounded.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_pct = [0, 10]
output_pct = [0, 10]

# In shift mode every data port keeps half of the 10 ns period outside.
[[timing.port]]
name = ["desc_*", "alert_*", "reg_req", "reg_write", "reg_addr*", "reg_wdata*", "reg_ack", "reg_rdata*", "scan_in*", "scan_out*", "core_rst_n", "reg_rst_n"]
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
gds = "build/fcor_shard/results/asap7/fcor_shard/base/6_final.gds"
lib = { slow = "build/fcor_shard_views/fcor_shard_slow.lib", typical = "build/fcor_shard_views/fcor_shard_typical.lib", fast = "build/fcor_shard_views/fcor_shard_fast.lib" }

# Scan flip-flops are swapped in after the floorplan and stitched after global placement,
# so the RTL's scan ports are tied off and the layout rewires them.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched in the layout flow"
