{
  "top": "lenana_txf",
  "files": [
    "rtl/txf_reset_sync.sv",
    "rtl/txf_clock_mux.sv",
    "rtl/txf_clock_gate.sv",
    "rtl/txf_tie.sv",
    "rtl/txf_axi.sv",
    "rtl/txf_table_engine.sv",
    "rtl/txf_csr.sv",
    "rtl/txf_sram_schedule.sv",
    "rtl/txf_seq_fetch.sv",
    "rtl/txf_sequencer.sv",
    "rtl/txf_sram_pilot.sv",
    "rtl/txf_pilot.sv",
    "rtl/txf_fec_in.sv",
    "rtl/txf_sram_regfile.sv",
    "rtl/txf_gearbox.sv",
    "rtl/txf_rotator.sv",
    "rtl/txf_mapper.sv",
    "rtl/txf_slot_select.sv",
    "rtl/txf_sram_training.sv",
    "rtl/txf_training.sv",
    "rtl/txf_crossbar.sv",
    "rtl/txf_lane_clock.sv",
    "rtl/txf_lanes.sv",
    "rtl/lenana_txf.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.8889,
      "target_ns": 0.8889
    },
    {
      "port": "cfg_clk",
      "period_ns": 1.7778,
      "target_ns": 1.7778
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "lenana_txf_tb",
    "files": [
      "tb/lenana_txf_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=formats",
      "+test=densest",
      "+test=cfgreset",
      "+test=resets",
      "+test=tables",
      "+test=collide",
      "+test=backpressure",
      "+test=schedule",
      "+test=vectors +case=mixed"
    ],
    "timescale": "1ns/1ps",
    "defines": {
      "TXF_INFO": "32'h2007_0813"
    }
  },
  "spec": "doc/specification.rst",
  "model": "model/lenana_txf_model.py",
  "macros": [
    "fakeregfile_64x64",
    "fakeram7_128x64",
    "fakeram_256x64",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_lane_words_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
