{
  "top": "bottrop_clu",
  "files": [
    "rtl/bottrop_clu.sv",
    "rtl/clu_accumulator.sv",
    "rtl/clu_accumulators.sv",
    "rtl/clu_apb_if.sv",
    "rtl/clu_association.sv",
    "rtl/clu_bin_group.sv",
    "rtl/clu_buffer_ram.sv",
    "rtl/clu_clock_gate.sv",
    "rtl/clu_counter.sv",
    "rtl/clu_frame_timer.sv",
    "rtl/clu_geometry_ram.sv",
    "rtl/clu_histogram.sv",
    "rtl/clu_lane_front.sv",
    "rtl/clu_output_bank.sv",
    "rtl/clu_regbank.sv",
    "rtl/clu_reset_sync.sv",
    "rtl/clu_seed_finder.sv",
    "rtl/clu_seed_map.sv",
    "rtl/clu_sync.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.998,
      "target_ns": 0.998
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
    "sync": true
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "bottrop_clu_tb",
    "files": [
      "tb/bottrop_clu_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/apb_reset_apb.hex",
      "tests/cases/apb_reset_expected.hex",
      "tests/cases/apb_reset_stimulus.hex",
      "tests/cases/cell_cases_apb.hex",
      "tests/cases/cell_cases_expected.hex",
      "tests/cases/cell_cases_stimulus.hex",
      "tests/cases/config_switch_apb.hex",
      "tests/cases/config_switch_expected.hex",
      "tests/cases/config_switch_stimulus.hex",
      "tests/cases/core_reset_apb.hex",
      "tests/cases/core_reset_expected.hex",
      "tests/cases/core_reset_stimulus.hex",
      "tests/cases/first_window_apb.hex",
      "tests/cases/first_window_expected.hex",
      "tests/cases/first_window_stimulus.hex",
      "tests/cases/frame_timer_apb.hex",
      "tests/cases/frame_timer_expected.hex",
      "tests/cases/frame_timer_stimulus.hex",
      "tests/cases/geometry_reset_apb.hex",
      "tests/cases/geometry_reset_expected.hex",
      "tests/cases/geometry_reset_stimulus.hex",
      "tests/cases/geometry_window_apb.hex",
      "tests/cases/geometry_window_expected.hex",
      "tests/cases/geometry_window_stimulus.hex",
      "tests/cases/response_hold_apb.hex",
      "tests/cases/response_hold_expected.hex",
      "tests/cases/response_hold_stimulus.hex",
      "tests/cases/seed_sequence_apb.hex",
      "tests/cases/seed_sequence_expected.hex",
      "tests/cases/seed_sequence_stimulus.hex",
      "tests/cases/short_reset_apb.hex",
      "tests/cases/short_reset_expected.hex",
      "tests/cases/short_reset_stimulus.hex",
      "tests/cases/workload_apb.hex",
      "tests/cases/workload_expected.hex",
      "tests/cases/workload_stimulus.hex"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=seed_sequence",
      "+test=cell_cases",
      "+test=geometry_window",
      "+test=frame_timer",
      "+test=config_switch",
      "+test=core_reset",
      "+test=apb_reset",
      "+test=short_reset",
      "+test=geometry_reset",
      "+test=first_window",
      "+test=response_hold"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/bottrop_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/bottrop_clu_func.sdc"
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
