{
  "top": "rfu",
  "files": [
    "rtl/rfu_pkg.sv",
    "rtl/rfu.sv",
    "rtl/rfu_bus_station.sv",
    "rtl/rfu_cfg.sv",
    "rtl/rfu_encode_ctl.sv",
    "rtl/rfu_fetch.sv",
    "rtl/rfu_gather.sv",
    "rtl/rfu_grid_align.sv",
    "rtl/rfu_grid_index.sv",
    "rtl/rfu_grid_round.sv",
    "rtl/rfu_grid_value.sv",
    "rtl/rfu_index_to_float.sv",
    "rtl/rfu_lane.sv",
    "rtl/rfu_line_stage.sv",
    "rtl/rfu_node_frame.sv",
    "rtl/rfu_node_output.sv",
    "rtl/rfu_node_union.sv",
    "rtl/rfu_refit.sv",
    "rtl/rfu_regfile_128x64.sv",
    "rtl/rfu_row_pack.sv",
    "rtl/rfu_sensor_if.sv",
    "rtl/rfu_slot_packer.sv",
    "rtl/rfu_sram_256x128.sv",
    "rtl/rfu_sram_256x32.sv",
    "rtl/rfu_sram_64x256.sv",
    "rtl/rfu_sync.sv",
    "rtl/rfu_topo_queue.sv",
    "rtl/rfu_writer.sv",
    "rtl/td_sensor.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.833,
      "target_ns": 0.833
    },
    {
      "port": "sens_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "sens_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "rfu_tb",
    "files": [
      "tb/rfu_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=random",
      "+test=frames",
      "+test=strip",
      "+test=nodes",
      "+test=overflow",
      "+test=ready",
      "+test=reset_core",
      "+test=reset_sens",
      "+test=reset_both",
      "+test=regs"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/rfu_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_256x32",
    "fakeregfile_128x64",
    "fakeram7_64x256",
    "td_sensor"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_block",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}