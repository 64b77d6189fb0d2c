{
  "top": "sou_slice",
  "files": [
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
    "rtl/sou_clock_gate.sv",
    "rtl/sou_reset_sync.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "sou_tb",
    "files": [
      "rtl/sou_admission.sv",
      "rtl/sou_sync_bit.sv",
      "rtl/sou_top.sv",
      "rtl/sou_top_bridge_core.sv",
      "rtl/sou_top_bridge_reg.sv",
      "rtl/sou_top_fifo.sv",
      "rtl/sou_top_merge.sv",
      "rtl/sou_top_regs.sv",
      "tb/sou_reference_pkg.sv",
      "tb/sou_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "instance": "dut.u_slice0",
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
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "model/sou_model.py",
  "macros": [
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/sou_slice.func.sdc"
    ]
  },
  "goal": {
    "figure": "core_area_um2",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
