{
  "top": "reedmace_lr",
  "files": [
    "rtl/lr_sram_256x128.sv",
    "rtl/lr_clock_gate.sv",
    "rtl/lr_sync.sv",
    "rtl/lr_reset_sync.sv",
    "rtl/lr_apb_main.sv",
    "rtl/lr_apb_regs.sv",
    "rtl/lr_booth_multiplier.sv",
    "rtl/lr_booth_recode.sv",
    "rtl/lr_classify.sv",
    "rtl/lr_coeff_select.sv",
    "rtl/lr_csa_tree.sv",
    "rtl/lr_delay_line.sv",
    "rtl/lr_filter.sv",
    "rtl/lr_lane.sv",
    "rtl/lr_output.sv",
    "rtl/lr_param.sv",
    "rtl/lr_port_slice.sv",
    "rtl/lr_window.sv",
    "rtl/lr_window_bound.sv",
    "rtl/lr_window_copy.sv",
    "rtl/lr_window_input.sv",
    "rtl/lr_window_issue.sv",
    "rtl/lr_window_jobs.sv",
    "rtl/lr_window_kept.sv",
    "rtl/lr_window_pick.sv",
    "rtl/lr_window_place.sv",
    "rtl/lr_window_port.sv",
    "rtl/lr_window_primer.sv",
    "rtl/lr_window_rowbuf.sv",
    "rtl/lr_window_steps.sv",
    "rtl/reedmace_lr.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.68,
      "target_ns": 0.68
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
    "top": "reedmace_lr_tb",
    "files": [
      "tb/reedmace_lr_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +case=workload",
      "+test=edges +case=edge32",
      "+test=edges +case=edge60 +then=edge8",
      "+test=edges +case=edge62",
      "+test=units +case=units",
      "+test=taps +case=taps",
      "+test=rows3 +case=rows3",
      "+test=stalls +case=edge60 +seed=3",
      "+test=bankload",
      "+test=resets +case=small",
      "+test=errors +case=small",
      "+test=idle +case=small"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/lr_model.c",
  "macros": [
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "superblock_cycles_x_lanes",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
