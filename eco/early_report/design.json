{
  "top": "banting_disp",
  "files": [
    "build/early_report/rtl/disp_pkg.sv",
    "build/early_report/rtl/clock_gate.sv",
    "build/early_report/rtl/sync_cell.sv",
    "build/early_report/rtl/reset_sync.sv",
    "build/early_report/rtl/ibuf_ram.sv",
    "build/early_report/rtl/ucode_ram.sv",
    "build/early_report/rtl/gct_ram.sv",
    "build/early_report/rtl/fetch_in.sv",
    "build/early_report/rtl/ibuf_ctrl.sv",
    "build/early_report/rtl/ibuf_rows.sv",
    "build/early_report/rtl/group_former.sv",
    "build/early_report/rtl/decode_lane.sv",
    "build/early_report/rtl/op_crossbar.sv",
    "build/early_report/rtl/rename_out.sv",
    "build/early_report/rtl/ucode_seq.sv",
    "build/early_report/rtl/gct.sv",
    "build/early_report/rtl/ring_station.sv",
    "build/early_report/rtl/activity_ctrl.sv",
    "build/early_report/rtl/banting_disp.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "ring_clk",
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
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "banting_disp_tb",
    "files": [
      "build/early_report/tb/disp_model_pkg.sv",
      "build/early_report/tb/disp_stim_pkg.sv",
      "build/early_report/tb/bench_harness.sv",
      "build/early_report/tb/banting_disp_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 10,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=rules",
      "+test=flush",
      "+test=commit",
      "+test=credits",
      "+test=full",
      "+test=idle",
      "+test=resets",
      "+test=ucode",
      "+test=ring",
      "+test=random +seed=1"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/early_report/tb/disp_model_pkg.sv",
  "macros": [
    "fakeregfile_64x64",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
