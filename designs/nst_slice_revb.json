{
  "top": "nst_slice",
  "files": [
    "build/revb/rtl/macros/fakeram_256x64.sv",
    "build/revb/rtl/macros/fakeregfile_128x64.sv",
    "build/revb/rtl/nst_sync.sv",
    "build/revb/rtl/nst_icg.sv",
    "build/revb/rtl/nst_sram_256x64.sv",
    "build/revb/rtl/nst_sram_128x64_2p.sv",
    "build/revb/rtl/nst_ring_station.sv",
    "build/revb/rtl/nst_slice_compare.sv",
    "build/revb/rtl/nst_slice_first_free.sv",
    "build/revb/rtl/nst_sort_window.sv",
    "build/revb/rtl/nst_waiter_alloc.sv",
    "build/revb/rtl/nst_waiter_store.sv",
    "build/revb/rtl/nst_burst_table.sv",
    "build/revb/rtl/nst_fill_drain.sv",
    "build/revb/rtl/nst_slice_regs.sv",
    "build/revb/rtl/nst_slice.sv"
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
    "sync": true
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "nst_slice_tb",
    "files": [
      "build/revb/tb/nst_ref_pkg.sv",
      "build/revb/tb/nst_tb_ring_host.sv",
      "build/revb/tb/nst_slice_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 10,
    "plusargs": [
      "+test=workload +slice=0",
      "+test=window_stall +slice=1",
      "+test=waiter_stall,fill_margin,waiter_floor +slice=2",
      "+test=long_drain +slice=3",
      "+test=merge +slice=0",
      "+test=sort +slice=1",
      "+test=fill_drop +slice=2",
      "+test=age +slice=3",
      "+test=ring +slice=1",
      "+test=reset_idle +slice=2",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "tb/nst_ref_pkg.sv",
  "macros": [
    "fakeram_256x64",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/nst_slice/setup.tcl",
    "sdc": [
      "constraints/nst_slice_func.sdc"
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
