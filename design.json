{
  "top": "slic",
  "files": [
    "rtl/apb_config.sv",
    "rtl/chan_ingress.sv",
    "rtl/chan_loader.sv",
    "rtl/chan_store.sv",
    "rtl/clock_gate.sv",
    "rtl/config_apply.sv",
    "rtl/config_commit.sv",
    "rtl/context_fifo.sv",
    "rtl/lane.sv",
    "rtl/read_control.sv",
    "rtl/regfile_read_port.sv",
    "rtl/scale_unit.sv",
    "rtl/slic.sv",
    "rtl/status_collect.sv",
    "rtl/status_fetch.sv",
    "rtl/sync_cell.sv",
    "rtl/tanh_rom.sv",
    "rtl/tone_buffer.sv",
    "rtl/tone_egress.sv",
    "rtl/tone_ingress.sv",
    "rtl/tone_sram.sv",
    "rtl/word_pipe.sv",
    "rtl/work_regfile.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "slic_tb",
    "files": [
      "tb/slic_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "plusargs": [
      "+test=workload",
      "+test=mixed",
      "+test=late_channel",
      "+test=backpressure",
      "+test=core_reset",
      "+test=apb_reset",
      "+test=errors",
      "+test=config",
      "+test=ingress_delay",
      "+test=config_edge"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/slic_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/slic.sdc"
    ]
  },
  "goal": {
    "figure": "bench_tones_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
