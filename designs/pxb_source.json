{
  "top": "pxb_source",
  "files": [
    "rtl/pxb_sync.sv",
    "rtl/pxb_clock_gate.sv",
    "rtl/pxb_vertex_ram.sv",
    "rtl/pxb_tag_ram.sv",
    "rtl/pxb_bist_engine.sv",
    "rtl/pxb_vertex_counter.sv",
    "rtl/pxb_ingress.sv",
    "rtl/pxb_triangle_table.sv",
    "rtl/pxb_folded_parity.sv",
    "rtl/pxb_read_stage.sv",
    "rtl/pxb_binner.sv",
    "rtl/pxb_tag_lookup.sv",
    "rtl/pxb_packer.sv",
    "rtl/pxb_owner_queue.sv",
    "rtl/pxb_link_order.sv",
    "rtl/pxb_output_queues.sv",
    "rtl/pxb_source.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.7407,
      "target_ns": 0.7407
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "merida_pxb_tb",
    "files": [
      "rtl/pxb_spine_stage.sv",
      "rtl/pxb_arbiter.sv",
      "rtl/pxb_crossbar.sv",
      "rtl/pxb_output_stage.sv",
      "rtl/pxb_credit_counter.sv",
      "rtl/pxb_tap.sv",
      "rtl/pxb_bist_control.sv",
      "rtl/pxb_error_status.sv",
      "rtl/pxb_reset_tree.sv",
      "rtl/merida_pxb.sv",
      "models/pxb_macro_fault_pkg.sv",
      "build/bench/tb/pxb_ref_pkg.sv",
      "build/bench/tb/merida_pxb_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "instance": "dut.u_source0",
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
  "model": "build/bench/tb/pxb_ref_pkg.sv",
  "macros": [
    "fakeregfile_128x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/source.mk",
    "sdc": [
      "constraints/pxb_source/func.sdc"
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
