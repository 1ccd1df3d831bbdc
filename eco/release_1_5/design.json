{
  "top": "oolong_sic",
  "files": [
    "build/eco/src/rtl/sic_sync.v",
    "build/eco/src/rtl/sic_reset_sync.v",
    "build/eco/src/rtl/sic_reset_and.v",
    "build/eco/src/rtl/sic_clock_gate.v",
    "build/eco/src/rtl/sic_sram_512x32.v",
    "build/eco/src/rtl/sic_edge_skid.v",
    "build/eco/src/rtl/sic_beat_fifo.v",
    "build/eco/src/rtl/sic_stream_checker.v",
    "build/eco/src/rtl/sic_port_align.v",
    "build/eco/src/rtl/sic_cancel_lane.v",
    "build/eco/src/rtl/sic_update_lane.v",
    "build/eco/src/rtl/sic_state_banks.v",
    "build/eco/src/rtl/sic_band_control.v",
    "build/eco/src/rtl/sic_revision.v",
    "build/eco/src/rtl/sic_reg_bridge.v",
    "build/eco/src/rtl/oolong_sic.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 13.333,
      "target_ns": 13.333
    },
    {
      "port": "reg_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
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
    "top": "oolong_sic_tb",
    "files": [
      "build/eco/src/model/sic_model_pkg.sv",
      "build/eco/src/tb/oolong_sic_tb.sv"
    ],
    "inc": [
      "build/eco/src/tb"
    ],
    "data": [],
    "plusargs": [
      "+test=workload",
      "+test=backpressure",
      "+test=cyclic_prefix",
      "+test=sequence_errors",
      "+test=short_symbols",
      "+test=band_control +verilator+rand+reset+2 +verilator+seed+2",
      "+test=readback",
      "+test=extremes",
      "+test=output_stall",
      "+test=core_reset +verilator+rand+reset+2 +verilator+seed+3",
      "+test=register_reset",
      "+test=both_resets +verilator+rand+reset+2 +verilator+seed+4"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/plan.rst",
  "model": "build/eco/src/model/sic_model_pkg.sv",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
