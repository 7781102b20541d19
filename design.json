{
  "top": "par",
  "files": [
    "rtl/par_pkg.sv",
    "rtl/par.sv",
    "rtl/par_admit.sv",
    "rtl/par_ahb_slave.sv",
    "rtl/par_back.sv",
    "rtl/par_clock_gate.sv",
    "rtl/par_config.sv",
    "rtl/par_config_cdc_core.sv",
    "rtl/par_counter_bank.sv",
    "rtl/par_cpl_queue.sv",
    "rtl/par_crossbar.sv",
    "rtl/par_desc_skid.sv",
    "rtl/par_flow_counters.sv",
    "rtl/par_front.sv",
    "rtl/par_lanes.sv",
    "rtl/par_lookup.sv",
    "rtl/par_path_choice.sv",
    "rtl/par_port_queue.sv",
    "rtl/par_regfile_128x64.sv",
    "rtl/par_release_queue.sv",
    "rtl/par_reset_sync.sv",
    "rtl/par_splitter.sv",
    "rtl/par_sram_256x128.sv",
    "rtl/par_sram_256x64.sv",
    "rtl/par_sync.sv",
    "rtl/par_window_bank.sv",
    "rtl/par_window_index.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    },
    {
      "port": "fabric_clk",
      "period_ns": 2.0,
      "target_ns": 2.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "fabric_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "par_tb",
    "files": [
      "tb/par_tb_pkg.sv",
      "tb/par_tb_scoreboard.sv",
      "tb/par_tb_transport.sv",
      "tb/par_tb_engine.sv",
      "tb/par_tb_ahb_master.sv",
      "tb/par_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 20,
    "plusargs": [
      "+test=workload",
      "+test=flow_update",
      "+test=core_reset",
      "+test=fabric_reset",
      "+test=tables",
      "+test=limit",
      "+test=paths",
      "+test=ready",
      "+test=errors",
      "+test=random",
      "+test=replay +case=directed",
      "+test=replay +case=random"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/par_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/par_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_chunk_rate",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
