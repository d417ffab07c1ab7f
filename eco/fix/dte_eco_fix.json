{
  "top": "dte_top",
  "files": [
    "build/eco_fix/src/rtl/dte_clock_gate.sv",
    "build/eco_fix/src/rtl/dte_sync.sv",
    "build/eco_fix/src/rtl/dte_reset_sync.sv",
    "build/eco_fix/src/rtl/dte_bitmap_ram.sv",
    "build/eco_fix/src/rtl/dte_buffer_ram.sv",
    "build/eco_fix/src/rtl/dte_async_fifo.sv",
    "build/eco_fix/src/rtl/dte_obs_check.sv",
    "build/eco_fix/src/rtl/dte_obs_dev.sv",
    "build/eco_fix/src/rtl/dte_obs_host.sv",
    "build/eco_fix/src/rtl/dte_filter.sv",
    "build/eco_fix/src/rtl/dte_bank_first_one.sv",
    "build/eco_fix/src/rtl/dte_bank.sv",
    "build/eco_fix/src/rtl/dte_claim.sv",
    "build/eco_fix/src/rtl/dte_issue.sv",
    "build/eco_fix/src/rtl/dte_copy.sv",
    "build/eco_fix/src/rtl/dte_ctrl.sv",
    "build/eco_fix/src/rtl/dte_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "cxl_clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "cxl_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "dte_tb",
    "files": [
      "build/eco_fix/src/tb/dte_ref_pkg.sv",
      "build/eco_fix/src/tb/dte_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=reset_core +seed=3",
      "+test=reset_cxl +seed=4 +final=held",
      "+test=visibility +seed=5",
      "+test=region +seed=6 +probe=set_queue +final=tail",
      "+test=backpressure +seed=7",
      "+test=commands +seed=8 +rate=final",
      "+test=hold +seed=9",
      "+test=hot_page +seed=10",
      "+test=read_error +seed=11 +probe=find_first +final=copy",
      "+test=stride +seed=12 +probe=scan_word +final=queue",
      "+test=rearm +seed=13 +final=random"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "build/eco_fix/src/tb/dte_ref_pkg.sv",
  "macros": [
    "fakeram_256x128",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/dte_func.sdc"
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
