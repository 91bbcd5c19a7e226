{
  "top": "tgl",
  "files": [
    "rtl/tgl_pkg.sv",
    "rtl/tgl.sv",
    "rtl/tgl_allocator.sv",
    "rtl/tgl_arbiter.sv",
    "rtl/tgl_bist.sv",
    "rtl/tgl_bist_result.sv",
    "rtl/tgl_clock_gate.sv",
    "rtl/tgl_completion.sv",
    "rtl/tgl_counter_bank.sv",
    "rtl/tgl_credit.sv",
    "rtl/tgl_crossbar.sv",
    "rtl/tgl_decoder.sv",
    "rtl/tgl_dependency.sv",
    "rtl/tgl_free_list.sv",
    "rtl/tgl_ingest.sv",
    "rtl/tgl_launch.sv",
    "rtl/tgl_launch_queue.sv",
    "rtl/tgl_pool.sv",
    "rtl/tgl_pool_bank.sv",
    "rtl/tgl_ready_bitmap.sv",
    "rtl/tgl_refill.sv",
    "rtl/tgl_reply_queue.sv",
    "rtl/tgl_slot_table.sv",
    "rtl/tgl_sram_2p.sv",
    "rtl/tgl_sram_sp.sv",
    "rtl/tgl_status.sv",
    "rtl/tgl_status_register.sv",
    "rtl/tgl_sync.sv",
    "rtl/tgl_task_table.sv",
    "rtl/tgl_tracker.sv",
    "rtl/tgl_tracker_fifo.sv",
    "rtl/tgl_walker.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "tgl_tb",
    "files": [
      "tb/macros/fakeram_256x128.sv",
      "tb/macros/fakeram_256x64.sv",
      "tb/macros/fakeregfile_64x64.sv",
      "tb/macros/fakeregfile_32x46.sv",
      "tb/tgl_ref_model.sv",
      "tb/tgl_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=random +seed=1",
      "+test=random +seed=2 +stall=1",
      "+test=limits",
      "+test=backpressure",
      "+test=errors",
      "+test=hazards",
      "+test=reset",
      "+test=bist +session_ns=8000 +bad_sessions=14,17",
      "+test=bist_bad +bad_macro=5 +bad_kind=neighbour +also_bad_macro=13",
      "+test=status"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "tb/tgl_ref_model.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeregfile_64x64",
    "fakeregfile_32x46"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/flow.sdc"
    ]
  },
  "goal": {
    "figure": "bench_launch_rate_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
