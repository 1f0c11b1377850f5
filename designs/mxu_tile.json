{
  "top": "mxu_tile",
  "files": [
    "rtl/mxu_pkg.sv",
    "rtl/mxu_clock_gate.sv",
    "rtl/mxu_accumulate.sv",
    "rtl/mxu_lsc.sv",
    "rtl/mxu_cmac.sv",
    "rtl/mxu_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.01725,
      "target_ns": 1.01725
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "rodna_mxu_tb",
    "files": [
      "rtl/mxu_sync.sv",
      "rtl/mxu_reset_sync.sv",
      "rtl/mxu_skid.sv",
      "rtl/mxu_issue.sv",
      "rtl/mxu_dist_a.sv",
      "rtl/mxu_dist_b.sv",
      "rtl/mxu_drain_track.sv",
      "rtl/mxu_drain_select.sv",
      "rtl/mxu_normalize.sv",
      "rtl/mxu_out_fifo.sv",
      "rtl/mxu_array_ctrl.sv",
      "rtl/mxu_cfg_copy.sv",
      "rtl/mxu_status.sv",
      "rtl/mxu_apb_regs.sv",
      "rtl/rodna_mxu.sv",
      "tb/rodna_mxu_tb.sv"
    ],
    "inc": [],
    "instance": "dut.gen_row[0].gen_col[0].u_tile",
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=saturate",
      "+test=flush_zero +seed=3",
      "+test=stalls +seed=4",
      "+test=reset_core +seed=5",
      "+test=reset_apb +seed=6",
      "+test=reset_short +seed=8",
      "+test=apb +seed=7",
      "+test=passes"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40
  },
  "spec": "doc/spec.rst",
  "model": null,
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/mxu_tile/mxu_tile.mk",
    "sdc": [
      "constraints/mxu_tile.func.sdc"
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
