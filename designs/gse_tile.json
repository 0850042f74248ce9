{
  "top": "gse_tile",
  "files": [
    "rtl/gse_pkg.sv",
    "rtl/gse_tile.sv",
    "rtl/gse_bank_control.sv",
    "rtl/gse_bus_forwarder.sv",
    "rtl/gse_correction_lane.sv",
    "rtl/gse_gather.sv",
    "rtl/gse_ring_segment.sv",
    "rtl/gse_row_sum.sv",
    "rtl/gse_tile_control.sv",
    "rtl/gse_bank_port.sv",
    "rtl/gse_tile_chain.sv",
    "rtl/gse_clock_gate.sv",
    "rtl/gse_tile_mul_rne.sv",
    "rtl/gse_gather_lane.sv",
    "rtl/gse_sync.sv",
    "rtl/gse_sram.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.74,
      "target_ns": 0.74
    },
    {
      "port": "ring_clk",
      "period_ns": 10,
      "target_ns": 10
    }
  ],
  "reset": {
    "port": "core_rst",
    "active": "high",
    "sync": true
  },
  "more_resets": [
    {
      "port": "ring_rst",
      "active": "high",
      "sync": true
    }
  ],
  "bench": {
    "top": "gse_tb",
    "files": [
      "rtl/vallenar_gse.sv",
      "rtl/gse_east_merge.sv",
      "rtl/gse_input_stage.sv",
      "rtl/gse_reset_sync.sv",
      "rtl/gse_ring_head.sv",
      "rtl/gse_row_head.sv",
      "rtl/gse_stall_ctrl.sv",
      "rtl/gse_weight_gen.sv",
      "rtl/gse_top_rne_sat.sv",
      "rtl/gse_horner_unit.sv",
      "rtl/gse_horner_step.sv",
      "model/gse_model_pkg.sv",
      "tb/gse_tb.sv"
    ],
    "inc": [
      "tests/cases"
    ],
    "instance": "dut.u_tile_0_0",
    "plusargs": [
      "+test=workload",
      "+test=backpressure +seed=1",
      "+test=backpressure +seed=2",
      "+test=backpressure +seed=3",
      "+test=phases +seed=1",
      "+test=gaps +seed=4",
      "+test=loads +seed=5",
      "+test=reset +seed=6",
      "+test=ring +seed=7",
      "+test=extremes +seed=8",
      "+test=malformed +seed=9",
      "+test=reset_pulse +seed=10"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/gse_model_pkg.sv",
  "macros": [
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/gse_tile/config.mk",
    "sdc": [
      "constraints/gse_tile/flow.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_atom",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Low Power Embedded Speech Recognition System Based on a MCU and a Coprocessor, Section 2, equation (5)"
    ]
  }
}
