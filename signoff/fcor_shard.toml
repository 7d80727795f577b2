# fcor_shard partition: sign-off configuration
include = "signoff/fcor_shard.limits.toml"
design = "designs/fcor_shard.json"
# The timing audit of a full-size level needs more than the tools' standard time.
patience = 3

[files]
synth = "build/fcor_shard/synth/fcor_shard.v"
def = "build/fcor_shard/results/asap7/fcor_shard/eco/6_final.def"
gds = "build/fcor_shard/results/asap7/fcor_shard/eco/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/sdc/fcor_shard_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/fcor_shard_shift.sdc"]

# Port budgets of the partition, from the top's timing: 70% of the period outside, in
# both modes, so that the scan hops between abutting shards get the functional share.
[[timing.port]]
name = ["src_*", "dst_*", "alert_*", "mgmt_*", "init_done", "core_rst_n", "scan_in*", "scan_out*"]
input_pct = [0, 70]
output_pct = [0, 70]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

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

# The shard reads only the SYN and ACK bits of the TCP flags (the specification, section
# Key table and contexts), and the other six bits of each lane are left unread.
[[allow]]
what = "unread_input"
names = ["src_flags[0]", "src_flags[2]", "src_flags[3]", "src_flags[5]", "src_flags[6]", "src_flags[7]",
         "dst_flags[0]", "dst_flags[2]", "dst_flags[3]", "dst_flags[5]", "dst_flags[6]", "dst_flags[7]"]
reason = "the contexts read only the SYN and ACK flags"

# Scan flip-flops are swapped in after the floorplan and stitched after global placement,
# so the RTL's scan ports are tied off and the layout rewires them.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched in the layout flow"
