{
  "top": "fcor",
  "files": [
    "rtl/common/fcor_pkg.sv",
    "rtl/common/fcor_icg.sv",
    "rtl/common/fcor_reset_sync.sv",
    "rtl/common/fcor_sync2.sv",
    "rtl/macros/fakeram7_64x256.sv",
    "rtl/macros/fakeregfile_64x64.sv",
    "rtl/shard/fcor_lookup_pkg.sv",
    "rtl/shard/fcor_alert_hop.sv",
    "rtl/shard/fcor_alert_queue.sv",
    "rtl/shard/fcor_context.sv",
    "rtl/shard/fcor_keytable.sv",
    "rtl/shard/fcor_lane_buffer.sv",
    "rtl/shard/fcor_lookup_backend.sv",
    "rtl/shard/fcor_lookup_queue.sv",
    "rtl/shard/fcor_mgmt_hop.sv",
    "rtl/shard/fcor_ram_64x256.sv",
    "rtl/shard/fcor_regfile_64x64.sv",
    "rtl/shard/fcor_shard.sv",
    "rtl/shard/fcor_sketch.sv",
    "rtl/shard/fcor_sketch_row.sv",
    "rtl/shard/fcor_status.sv",
    "rtl/top/fcor.sv",
    "rtl/top/fcor_bus_stage.sv",
    "rtl/top/fcor_alert_out.sv",
    "rtl/top/fcor_core_reset.sv",
    "rtl/top/fcor_dispatch.sv",
    "rtl/top/fcor_epoch.sv",
    "rtl/top/fcor_hash.sv",
    "rtl/top/fcor_ingress.sv",
    "rtl/top/fcor_reg_front.sv",
    "rtl/top/fcor_regs.sv",
    "rtl/top/fcor_shard_select.sv",
    "rtl/top/fcor_skid.sv",
    "rtl/top/fcor_steer.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.714,
      "target_ns": 0.714
    },
    {
      "port": "reg_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "fcor_tb",
    "files": [
      "tb/fcor_tb_pkg.sv",
      "tb/fcor_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=flood",
      "+test=latency",
      "+test=replay",
      "+test=dr1_dr2",
      "+test=dr4_dr6_epochs",
      "+test=dr5",
      "+test=resets",
      "+test=sweep"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "model/fcor_model.py",
  "macros": [
    "fakeregfile_64x64",
    "fakeram7_64x256",
    "fcor_shard"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/fcor/config.mk",
    "sdc": [
      "flow/sdc/fcor_func.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
