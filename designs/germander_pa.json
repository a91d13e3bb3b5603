{
  "top": "germander_pa",
  "files": [
    "rtl/pa_pkg.sv",
    "rtl/pa_clock_gate.sv",
    "rtl/pa_sync.sv",
    "rtl/pa_reset_sync.sv",
    "rtl/pa_vertex_bank.sv",
    "rtl/pa_slice_queue.sv",
    "rtl/pa_return_writer.sv",
    "rtl/pa_bank_array.sv",
    "rtl/pa_dispatch_buffer.sv",
    "rtl/pa_entry_decoder.sv",
    "rtl/pa_vertex_buffer.sv",
    "rtl/pa_triangle_output.sv",
    "rtl/pa_batch_done.sv",
    "rtl/pa_assembler.sv",
    "rtl/pa_slice.sv",
    "rtl/pa_conn_bank.sv",
    "rtl/pa_conn_store.sv",
    "rtl/pa_intake.sv",
    "rtl/pa_window.sv",
    "rtl/pa_release.sv",
    "rtl/pa_region_lists.sv",
    "rtl/pa_retired_queues.sv",
    "rtl/pa_dispatch_queue.sv",
    "rtl/pa_reorder.sv",
    "rtl/pa_core_reset.sv",
    "rtl/pa_spine_link.sv",
    "rtl/pa_request_queue.sv",
    "rtl/pa_bank_arbiter.sv",
    "rtl/pa_request_network.sv",
    "rtl/pa_crossbar.sv",
    "rtl/pa_apb_slave.sv",
    "rtl/pa_apb_core.sv",
    "rtl/germander_pa.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "pclk",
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
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "germander_pa_tb",
    "files": [
      "tb/pa_ref_model.sv",
      "tb/pa_tb_stimulus.sv",
      "tb/germander_pa_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=list_mesh",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=empty",
      "+test=bank_stress",
      "+test=seq_wrap",
      "+test=slow_conn",
      "+test=errors",
      "+test=core_reset",
      "+test=apb_reset",
      "+test=registers"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/pa_ref_model.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "pa_slice",
    "pa_reorder"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/germander_pa_func.sdc"
    ]
  },
  "goal": {
    "figure": "triangles_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
