{
  "top": "dce",
  "files": [
    "rtl/dce_pkg.sv",
    "rtl/sram_512x64.sv",
    "rtl/sram_256x64.sv",
    "rtl/clock_gate.sv",
    "rtl/sync_bits.sv",
    "rtl/reset_sync.sv",
    "rtl/carry_select_adder.sv",
    "rtl/pulse_handshake.sv",
    "rtl/apb_registers.sv",
    "rtl/status_events.sv",
    "rtl/sample_input.sv",
    "rtl/line_buffer.sv",
    "rtl/complex_multiplier.sv",
    "rtl/correlator.sv",
    "rtl/halfband_decimator.sv",
    "rtl/sublook_splitter.sv",
    "rtl/range_accumulator.sv",
    "rtl/azimuth_accumulator.sv",
    "rtl/cordic.sv",
    "rtl/phase_unit.sv",
    "rtl/fit_unit.sv",
    "rtl/estimate_output.sv",
    "rtl/memory_bist.sv",
    "rtl/dce.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.695,
      "target_ns": 8.695
    },
    {
      "port": "pclk",
      "period_ns": 20.0,
      "target_ns": 20.0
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
    "top": "dce_tb",
    "files": [
      "tb/dce_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases",
      "tests/scenes"
    ],
    "seconds": 12,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=stalls +seed=2",
      "+test=backpressure +seed=3",
      "+test=overrun",
      "+test=overrun_boundary +then=block_pause",
      "+test=apb +then=applied_pending",
      "+test=core_reset",
      "+test=apb_reset",
      "+test=tlast_error",
      "+test=config_change +then=line_start_pauses",
      "+test=ambiguity +then=centroid_limit",
      "+test=two_blocks"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/dce_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "flow/dce.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_line",
    "claimed": 2048
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Electronic SAR processors for space missions"
    ]
  }
}