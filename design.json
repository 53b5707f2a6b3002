{
  "top": "talc_fcap",
  "files": [
    "rtl/talc_pkg.sv",
    "rtl/action_fetch.sv",
    "rtl/clock_gate.sv",
    "rtl/cpl_tracker.sv",
    "rtl/csr_axil.sv",
    "rtl/csum_update.sv",
    "rtl/egress_path.sv",
    "rtl/encap_shifter.sv",
    "rtl/flow_hash.sv",
    "rtl/flow_lookup.sv",
    "rtl/hdr_rx.sv",
    "rtl/hdr_tx.sv",
    "rtl/jtag_tap.sv",
    "rtl/mbist_ctrl.sv",
    "rtl/miss_tracker.sv",
    "rtl/reset_sync.sv",
    "rtl/rewrite_slot.sv",
    "rtl/sram_256x128.sv",
    "rtl/sram_64x256.sv",
    "rtl/sync_bit.sv",
    "rtl/talc_fcap.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    },
    {
      "port": "clk_lite",
      "period_ns": 1.886,
      "target_ns": 1.886
    },
    {
      "port": "tck",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "lite_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "talc_fcap_tb",
    "files": [
      "tb/talc_ref_pkg.sv",
      "tb/talc_stim_pkg.sv",
      "tb/stream_checker.sv",
      "tb/axil_checker.sv",
      "tb/talc_fcap_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 30,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=backpressure +seed=1",
      "+test=backpressure +seed=2",
      "+test=resets",
      "+test=misses",
      "+test=fills",
      "+test=control",
      "+test=epoch",
      "+test=tap +stuck_ram=u_ks_w0_m2 +bist_expect=0004",
      "+test=framing",
      "+test=rewrite"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/talc_ref_pkg.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/talc_fcap.sdc"
    ]
  },
  "goal": {
    "figure": "bench_mpps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
