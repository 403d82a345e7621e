{
  "top": "vam",
  "files": [
    "rtl/vam_pkg.sv",
    "rtl/vam_hash_pkg.sv",
    "rtl/vam_bank_pkg.sv",
    "rtl/thermal_droop_sensor.sv",
    "rtl/vam.sv",
    "rtl/vam_alloc.sv",
    "rtl/vam_bank.sv",
    "rtl/vam_bank_compare.sv",
    "rtl/vam_bank_queue.sv",
    "rtl/vam_bus.sv",
    "rtl/vam_clock_gate.sv",
    "rtl/vam_clock_mux.sv",
    "rtl/vam_completion.sv",
    "rtl/vam_count.sv",
    "rtl/vam_count_bank.sv",
    "rtl/vam_count_ram.sv",
    "rtl/vam_credits.sv",
    "rtl/vam_flush.sv",
    "rtl/vam_front.sv",
    "rtl/vam_hash_stage.sv",
    "rtl/vam_intake.sv",
    "rtl/vam_map_ram.sv",
    "rtl/vam_picker.sv",
    "rtl/vam_regs.sv",
    "rtl/vam_regs_axi.sv",
    "rtl/vam_reset.sv",
    "rtl/vam_sensor_ctrl.sv",
    "rtl/vam_south.sv",
    "rtl/vam_south_intake.sv",
    "rtl/vam_south_queue.sv",
    "rtl/vam_south_release.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    },
    {
      "port": "axi_clk",
      "period_ns": 2.352,
      "target_ns": 2.352
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "axi_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "vam_tb",
    "files": [
      "tb/vam_sensor_pkg.sv",
      "model/vam_model_pkg.sv",
      "tb/vam_agents_pkg.sv",
      "tb/vam_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=hits",
      "+test=reloc",
      "+test=sameset",
      "+test=stall",
      "+test=gc",
      "+test=bus,sensor",
      "+test=reset +seed=1",
      "+test=reset +seed=2",
      "+test=flush",
      "+test=regs,south",
      "+test=countwrite"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/vam_model_pkg.sv",
  "macros": [
    "fakeram_256x128",
    "fakeregfile_128x64",
    "thermal_droop_sensor"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_updates_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
