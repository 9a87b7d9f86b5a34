{
  "top": "dsb_top",
  "files": [
    "build/eco/tree/rtl/dsb_pkg.sv",
    "build/eco/tree/rtl/dsb_reset_pipe.sv",
    "build/eco/tree/rtl/dsb_clock_gate.sv",
    "build/eco/tree/rtl/dsb_sram_2p.sv",
    "build/eco/tree/rtl/dsb_lane_in.sv",
    "build/eco/tree/rtl/dsb_slice_match.sv",
    "build/eco/tree/rtl/dsb_window.sv",
    "build/eco/tree/rtl/dsb_backlog.sv",
    "build/eco/tree/rtl/dsb_lookup.sv",
    "build/eco/tree/rtl/dsb_issue.sv",
    "build/eco/tree/rtl/dsb_port.sv",
    "build/eco/tree/rtl/dsb_slice.sv",
    "build/eco/tree/rtl/dsb_top_arbiter.sv",
    "build/eco/tree/rtl/dsb_top_ready.sv",
    "build/eco/tree/rtl/dsb_tok_in.sv",
    "build/eco/tree/rtl/dsb_tok_merge.sv",
    "build/eco/tree/rtl/dsb_flag_store.sv",
    "build/eco/tree/rtl/dsb_tok_bcast.sv",
    "build/eco/tree/rtl/dsb_top_look_channel.sv",
    "build/eco/tree/rtl/dsb_top_crossbar.sv",
    "build/eco/tree/rtl/dsb_look.sv",
    "build/eco/tree/rtl/dsb_cmd_in.sv",
    "build/eco/tree/rtl/dsb_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.909,
      "target_ns": 0.909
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
      "build/eco/tree/tb/dsb_ref_model.sv",
      "build/eco/tree/tb/dsb_top_tb.sv"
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
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/eco/tree/tb/dsb_ref_model.sv",
  "macros": [
    "fakeregfile_128x64",
    "dsb_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/dsb_top.sdc"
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
