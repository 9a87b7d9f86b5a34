{
  "top": "dsb_slice",
  "files": [
    "rtl/dsb_pkg.sv",
    "rtl/dsb_reset_pipe.sv",
    "rtl/dsb_clock_gate.sv",
    "rtl/dsb_sram_2p.sv",
    "rtl/dsb_lane_in.sv",
    "rtl/dsb_slice_match.sv",
    "rtl/dsb_window.sv",
    "rtl/dsb_backlog.sv",
    "rtl/dsb_lookup.sv",
    "rtl/dsb_issue.sv",
    "rtl/dsb_port.sv",
    "rtl/dsb_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.833,
      "target_ns": 0.833
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "dsb_top_tb",
    "files": [
      "rtl/dsb_top_arbiter.sv",
      "rtl/dsb_top_ready.sv",
      "rtl/dsb_tok_in.sv",
      "rtl/dsb_tok_merge.sv",
      "rtl/dsb_flag_store.sv",
      "rtl/dsb_tok_bcast.sv",
      "rtl/dsb_top_look_channel.sv",
      "rtl/dsb_top_crossbar.sv",
      "rtl/dsb_look.sv",
      "rtl/dsb_cmd_in.sv",
      "rtl/dsb_top.sv",
      "tb/dsb_ref_model.sv",
      "tb/dsb_top_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=single_queue",
      "+test=reset",
      "+test=credits",
      "+test=collisions",
      "+test=random +seed=1",
      "+test=random +seed=2 +pulses=1",
      "+test=generations",
      "+test=lanes",
      "+test=match",
      "+test=lookups"
    ],
    "instance": "dut.u_slice0"
  },
  "spec": "doc/interface.rst",
  "model": "tb/dsb_ref_model.sv",
  "macros": [
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/dsb_slice.sdc"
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
