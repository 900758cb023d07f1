{
  "top": "merida_pxb",
  "files": [
    "build/revision_b/tree/rtl/pxb_sync.sv",
    "build/revision_b/tree/rtl/pxb_clock_gate.sv",
    "build/revision_b/tree/rtl/pxb_vertex_ram.sv",
    "build/revision_b/tree/rtl/pxb_tag_ram.sv",
    "build/revision_b/tree/rtl/pxb_bist_engine.sv",
    "build/revision_b/tree/rtl/pxb_vertex_counter.sv",
    "build/revision_b/tree/rtl/pxb_ingress.sv",
    "build/revision_b/tree/rtl/pxb_triangle_table.sv",
    "build/revision_b/tree/rtl/pxb_folded_parity.sv",
    "build/revision_b/tree/rtl/pxb_read_stage.sv",
    "build/revision_b/tree/rtl/pxb_binner.sv",
    "build/revision_b/tree/rtl/pxb_tag_lookup.sv",
    "build/revision_b/tree/rtl/pxb_packer.sv",
    "build/revision_b/tree/rtl/pxb_owner_queue.sv",
    "build/revision_b/tree/rtl/pxb_link_order.sv",
    "build/revision_b/tree/rtl/pxb_output_queues.sv",
    "build/revision_b/tree/rtl/pxb_source.sv",
    "build/revision_b/tree/rtl/pxb_spine_stage.sv",
    "build/revision_b/tree/rtl/pxb_arbiter.sv",
    "build/revision_b/tree/rtl/pxb_crossbar.sv",
    "build/revision_b/tree/rtl/pxb_output_stage.sv",
    "build/revision_b/tree/rtl/pxb_credit_counter.sv",
    "build/revision_b/tree/rtl/pxb_tap.sv",
    "build/revision_b/tree/rtl/pxb_bist_control.sv",
    "build/revision_b/tree/rtl/pxb_error_status.sv",
    "build/revision_b/tree/rtl/pxb_reset_tree.sv",
    "build/revision_b/tree/rtl/merida_pxb.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.7407,
      "target_ns": 0.7407
    },
    {
      "port": "tck",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "merida_pxb_tb",
    "files": [
      "models/pxb_macro_fault_pkg.sv",
      "build/revision_b/tree/tb/pxb_ref_pkg.sv",
      "build/revision_b/tree/tb/merida_pxb_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=throughput",
      "+test=virus",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=sparse",
      "+test=conflict",
      "+test=parity",
      "+test=reset",
      "+test=edges",
      "+test=bist",
      "+test=reserved",
      "+test=idcode"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/revision_b/tree/tb/pxb_ref_pkg.sv",
  "macros": [
    "fakeregfile_128x64",
    "fakeregfile_64x64",
    "pxb_source"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/top.mk",
    "sdc": [
      "constraints/merida_pxb/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_triangle_interval_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
