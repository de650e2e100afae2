{
  "top": "rxq",
  "files": [
    "rtl/rxq_pkg.sv",
    "rtl/rxq_clock_gate.sv",
    "rtl/rxq_alloc_lane.sv",
    "rtl/rxq_alloc_crossbar.sv",
    "rtl/rxq_alloc_merge.sv",
    "rtl/rxq_alloc_first.sv",
    "rtl/rxq_alloc_thief.sv",
    "rtl/rxq_alloc_rank.sv",
    "rtl/rxq_alloc_request.sv",
    "rtl/rxq_alloc_steal.sv",
    "rtl/rxq_port_fifo.sv",
    "rtl/rxq_port_buffer.sv",
    "rtl/rxq_alloc.sv",
    "rtl/rxq_sync.sv",
    "rtl/rxq_csr.sv",
    "rtl/rxq_reset_sync.sv",
    "rtl/rxq_ring_node.sv",
    "rtl/rxq_queue_head.sv",
    "rtl/rxq_queue_occupancy.sv",
    "rtl/rxq_queue_ram.sv",
    "rtl/rxq_queue_pair.sv",
    "rtl/rxq_slice_arbiter.sv",
    "rtl/rxq_slice_lane.sv",
    "rtl/rxq_slice_steal.sv",
    "rtl/rxq_slice_wake.sv",
    "rtl/rxq_slice.sv",
    "rtl/rxq_table.sv",
    "rtl/rxq_steering.sv",
    "rtl/rxq_clock_root.sv",
    "rtl/rxq.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.119,
      "target_ns": 1.119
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
    "top": "rxq_tb",
    "files": [
      "model/rxq_model_pkg.sv",
      "tb/rxq_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=head",
      "+test=full",
      "+test=stall",
      "+test=storm",
      "+test=pops",
      "+test=reset_core",
      "+test=reset_ring",
      "+test=reset_both",
      "+test=reset_both +seed=2",
      "+test=mix"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/rxq_model_pkg.sv",
  "macros": [
    {
      "name": "fakeregfile_128x64",
      "model": "macros/fakeregfile_128x64.sv"
    },
    {
      "name": "rxq_slice"
    },
    {
      "name": "rxq_alloc"
    }
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/rxq/config.mk",
    "sdc": [
      "constraints/rxq_func.sdc"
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
