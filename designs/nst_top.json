{
  "top": "nst_top",
  "files": [
    "rtl/macros/fakeram_256x64.sv",
    "rtl/macros/fakeregfile_128x64.sv",
    "rtl/macros/fakeram7_64x256.sv",
    "rtl/nst_sync.sv",
    "rtl/nst_reset_sync.sv",
    "rtl/nst_icg.sv",
    "rtl/nst_sram_256x64.sv",
    "rtl/nst_sram_128x64_2p.sv",
    "rtl/nst_sram_64x256.sv",
    "rtl/nst_ring_station.sv",
    "rtl/nst_slice_compare.sv",
    "rtl/nst_slice_first_free.sv",
    "rtl/nst_sort_window.sv",
    "rtl/nst_waiter_alloc.sv",
    "rtl/nst_waiter_store.sv",
    "rtl/nst_burst_table.sv",
    "rtl/nst_fill_drain.sv",
    "rtl/nst_slice_regs.sv",
    "rtl/nst_slice.sv",
    "rtl/nst_top_rr.sv",
    "rtl/nst_port_in.sv",
    "rtl/nst_port_out.sv",
    "rtl/nst_pf_tags.sv",
    "rtl/nst_pf_buffer.sv",
    "rtl/nst_predictor.sv",
    "rtl/nst_intake_xbar.sv",
    "rtl/nst_issue_arb.sv",
    "rtl/nst_l1_if.sv",
    "rtl/nst_return_xbar.sv",
    "rtl/nst_top_regs.sv",
    "rtl/nst_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.952,
      "target_ns": 0.952
    },
    {
      "port": "ring_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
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
    "top": "nst_top_tb",
    "files": [
      "tb/nst_ref_pkg.sv",
      "tb/nst_tb_ring_host.sv",
      "tb/nst_top_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 20,
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=ring_idle",
      "+test=reset_core",
      "+test=reset_ring",
      "+test=reset_both",
      "+test=backpressure",
      "+test=predictor_cold,prefetch",
      "+test=latency",
      "+test=invalidate",
      "+test=coupled",
      "+test=random +seed=1"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "tb/nst_ref_pkg.sv",
  "macros": [
    "nst_slice",
    "fakeram_256x64",
    "fakeram7_64x256",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/nst_top/setup.tcl",
    "sdc": [
      "constraints/nst_top_func.sdc"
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
