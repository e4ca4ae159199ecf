{
  "top": "twite_ldc",
  "files": [
    "rtl/ldc_async_fifo.v",
    "rtl/ldc_bank_ram.v",
    "rtl/ldc_booth_rows.v",
    "rtl/ldc_carry_save_tree.v",
    "rtl/ldc_clock_gate.v",
    "rtl/ldc_gather_slice.v",
    "rtl/ldc_input_decoder.v",
    "rtl/ldc_issue_tag.v",
    "rtl/ldc_line_window.v",
    "rtl/ldc_mesh_interp.v",
    "rtl/ldc_mesh_ram.v",
    "rtl/ldc_mesh_sampler.v",
    "rtl/ldc_output_packer.v",
    "rtl/ldc_polyphase_filter.v",
    "rtl/ldc_reset_ctrl.v",
    "rtl/ldc_row_select.v",
    "rtl/ldc_status.v",
    "rtl/ldc_sync.v",
    "rtl/twite_ldc.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "noc_clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "noc_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "twite_ldc_tb",
    "files": [
      "tb/twite_ldc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=reset_wide:reset=core:cut_beat=50:stall=1500",
      "+test=reset_resize:reset=core:cut_beat=50:stall=1500",
      "+test=stalls_s8:seed=2,backpressure:seed=1",
      "+test=backtoback,rounding,tags",
      "+test=first_line,borders,straddle",
      "+test=reset_core,reset_noc,reset_core:reset=first",
      "+test=backtoback:reset=config,tag_wrap:reset=shadow,status_clear"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/twite_ldc_model.py",
  "macros": [
    "fakeram7_256x256",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "flow/twite_ldc_flow.sdc"
    ]
  },
  "goal": {
    "figure": "bench_output_samples_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
