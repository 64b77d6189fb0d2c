{
  "top": "sou_top",
  "files": [
    "rtl/sou_admission.sv",
    "rtl/sou_clock_gate.sv",
    "rtl/sou_reset_sync.sv",
    "rtl/sou_slice.sv",
    "rtl/sou_slice_capture.sv",
    "rtl/sou_slice_decide.sv",
    "rtl/sou_slice_history.sv",
    "rtl/sou_slice_prepare.sv",
    "rtl/sou_slice_progress.sv",
    "rtl/sou_slice_range.sv",
    "rtl/sou_slice_runs.sv",
    "rtl/sou_slice_screen.sv",
    "rtl/sou_sram_128x64.sv",
    "rtl/sou_sync_bit.sv",
    "rtl/sou_top.sv",
    "rtl/sou_top_bridge_core.sv",
    "rtl/sou_top_bridge_reg.sv",
    "rtl/sou_top_fifo.sv",
    "rtl/sou_top_merge.sv",
    "rtl/sou_top_regs.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "reg_clk",
      "period_ns": 8.0,
      "target_ns": 8.0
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
    "top": "sou_tb",
    "files": [
      "tb/sou_reference_pkg.sv",
      "tb/sou_tb.sv"
    ],
    "inc": [],
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=hazards",
      "+test=window",
      "+test=backpressure",
      "+test=installs",
      "+test=resets",
      "+test=register_resets",
      "+test=random +seed=1",
      "+test=random +seed=2 +reg_period_ns=7.97"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/sou_model.py",
  "macros": [
    "fakeregfile_128x64",
    "sou_slice",
    "sou_admission"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/sou_top.func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
