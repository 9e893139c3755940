{
  "top": "intra_sao",
  "files": [
    "rtl/ahb_registers.sv",
    "rtl/angular_predictor.sv",
    "rtl/clock_gate.sv",
    "rtl/hadamard_carry_save.sv",
    "rtl/hadamard_cost.sv",
    "rtl/link_prediction_hold.sv",
    "rtl/mode_input.sv",
    "rtl/mode_mapper.sv",
    "rtl/output_stage.sv",
    "rtl/predictor_dc.sv",
    "rtl/predictor_lane.sv",
    "rtl/recon_store_access.sv",
    "rtl/reference_builder.sv",
    "rtl/reference_lines.sv",
    "rtl/regfile_64x64.sv",
    "rtl/row_buffer_access.sv",
    "rtl/sao_decision.sv",
    "rtl/sao_statistics.sv",
    "rtl/source_store.sv",
    "rtl/sram_128x64.sv",
    "rtl/sram_256x64.sv",
    "rtl/src_input.sv",
    "rtl/sync_2ff.sv",
    "rtl/transform_link.sv",
    "rtl/unit_scheduler.sv",
    "rtl/intra_sao.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.68,
      "target_ns": 0.68
    },
    {
      "port": "hclk",
      "period_ns": 2.0,
      "target_ns": 2.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "intra_sao_tb",
    "files": [
      "tb/ahb_master.sv",
      "tb/xfm_neighbor.sv",
      "tb/intra_sao_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=mixed",
      "+test=rows",
      "+test=narrow",
      "+test=short",
      "+test=config",
      "+test=stalls +seed=3",
      "+test=core_reset",
      "+test=ahb_reset",
      "+test=errors",
      "+test=banks13",
      "+test=banks14"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/block.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_128x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "ctu_lane_cycles",
    "claimed": 42336
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
