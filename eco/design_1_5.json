{
  "top": "altair_bse",
  "files": [
    "build/eco_1_5/src/rtl/bse_sync.sv",
    "build/eco_1_5/src/rtl/bse_reset_sync.sv",
    "build/eco_1_5/src/rtl/bse_clock_gate.sv",
    "build/eco_1_5/src/rtl/bse_sram.sv",
    "build/eco_1_5/src/rtl/bse_ring.sv",
    "build/eco_1_5/src/rtl/bse_config_sync.sv",
    "build/eco_1_5/src/rtl/bse_input.sv",
    "build/eco_1_5/src/rtl/bse_sequencer.sv",
    "build/eco_1_5/src/rtl/bse_energy.sv",
    "build/eco_1_5/src/rtl/bse_slice.sv",
    "build/eco_1_5/src/rtl/bse_result.sv",
    "build/eco_1_5/src/rtl/altair_bse.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.333,
      "target_ns": 8.333
    },
    {
      "port": "ring_clk",
      "period_ns": 50.0,
      "target_ns": 50.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "altair_bse_tb",
    "files": [
      "build/eco_1_5/src/tb/altair_bse_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=reset_compute",
      "+test=reset_ring",
      "+test=grid",
      "+test=framing",
      "+test=backpressure",
      "+test=config",
      "+test=ties",
      "+test=saturation",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=19"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/altair_bse_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_cell",
    "claimed": 4.0
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "GNSS Receivers for Weak Signals, Sections 1.8 and 3.2.2"
    ]
  }
}
