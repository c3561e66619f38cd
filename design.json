{
  "top": "ldpc_top",
  "files": [
    "rtl/ldpc_pkg.sv",
    "rtl/ldpc_code_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_256x128.sv",
    "rtl/regfile_64x64.sv",
    "rtl/boxplus.sv",
    "rtl/row_unit.sv",
    "rtl/rotator.sv",
    "rtl/message_pack.sv",
    "rtl/bank_select.sv",
    "rtl/layer_sequencer.sv",
    "rtl/engine_unload.sv",
    "rtl/ldpc_engine.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/reset_pipeline.sv",
    "rtl/llr_packer.sv",
    "rtl/dispatcher.sv",
    "rtl/dispatch_stage.sv",
    "rtl/return_link.sv",
    "rtl/crc32c.sv",
    "rtl/collector.sv",
    "rtl/output_skid.sv",
    "rtl/reg_file.sv",
    "rtl/reg_bridge.sv",
    "rtl/ldpc_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    },
    {
      "port": "reg_clk",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "rst_n",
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
    "top": "ldpc_tb",
    "files": [
      "tb/ldpc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=registers",
      "+test=backpressure",
      "+test=core_reset",
      "+test=output_stall +stall=38000",
      "+test=sequence",
      "+test=register_reset",
      "+test=output_rate",
      "+test=truncate_tail"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/plan.rst",
  "model": "model/ldpc_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeregfile_64x64",
    "ldpc_engine"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/ldpc_top.sdc",
      "constraints/ldpc_top_driver.sdc",
      "constraints/ldpc_top_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_codeword_interval_cycles",
    "claimed": 4800
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Morello and Mignone, 'Il sistema DVB-S2 di seconda generazione per la trasmissione via satellite e Unicast', Elettronica e Telecomunicazioni, December 2003"
    ]
  }
}
