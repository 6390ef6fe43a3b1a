{
  "top": "nst_top",
  "files": [
    "build/revb/rtl/macros/fakeram_256x64.sv",
    "build/revb/rtl/macros/fakeregfile_128x64.sv",
    "build/revb/rtl/macros/fakeram7_64x256.sv",
    "build/revb/rtl/nst_sync.sv",
    "build/revb/rtl/nst_reset_sync.sv",
    "build/revb/rtl/nst_icg.sv",
    "build/revb/rtl/nst_sram_256x64.sv",
    "build/revb/rtl/nst_sram_128x64_2p.sv",
    "build/revb/rtl/nst_sram_64x256.sv",
    "build/revb/rtl/nst_ring_station.sv",
    "build/revb/rtl/nst_slice_compare.sv",
    "build/revb/rtl/nst_slice_first_free.sv",
    "build/revb/rtl/nst_sort_window.sv",
    "build/revb/rtl/nst_waiter_alloc.sv",
    "build/revb/rtl/nst_waiter_store.sv",
    "build/revb/rtl/nst_burst_table.sv",
    "build/revb/rtl/nst_fill_drain.sv",
    "build/revb/rtl/nst_slice_regs.sv",
    "build/revb/rtl/nst_slice.sv",
    "build/revb/rtl/nst_top_rr.sv",
    "build/revb/rtl/nst_port_in.sv",
    "build/revb/rtl/nst_port_out.sv",
    "build/revb/rtl/nst_pf_tags.sv",
    "build/revb/rtl/nst_pf_buffer.sv",
    "build/revb/rtl/nst_predictor.sv",
    "build/revb/rtl/nst_intake_xbar.sv",
    "build/revb/rtl/nst_issue_arb.sv",
    "build/revb/rtl/nst_l1_if.sv",
    "build/revb/rtl/nst_return_xbar.sv",
    "build/revb/rtl/nst_top_regs.sv",
    "build/revb/rtl/nst_top.sv"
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
      "build/revb/tb/nst_ref_pkg.sv",
      "build/revb/tb/nst_tb_ring_host.sv",
      "build/revb/tb/nst_top_tb.sv"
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
