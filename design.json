{
  "top": "platte_agu",
  "files": [
    "rtl/platte_agu_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/sync_cell.sv",
    "rtl/reset_sync.sv",
    "rtl/sram_256x128.sv",
    "rtl/credit_counter.sv",
    "rtl/descriptor_queue.sv",
    "rtl/address_lane.sv",
    "rtl/step_walker.sv",
    "rtl/conflict_unit.sv",
    "rtl/activation_bank.sv",
    "rtl/crossbar.sv",
    "rtl/filter_path.sv",
    "rtl/fill_port.sv",
    "rtl/register_file.sv",
    "rtl/register_bridge.sv",
    "rtl/memory_bist.sv",
    "rtl/platte_agu.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.869565,
      "target_ns": 0.869565
    },
    {
      "port": "reg_clk",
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
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tb",
    "files": [
      "tb/tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=conv3x3",
      "+test=power_virus",
      "+test=wide_layers +then=bist_request_edge",
      "+test=packed_layers +then=kernel_widths",
      "+test=broadcast +then=window_counts",
      "+test=back_to_back +then=bist_owed_beat",
      "+test=bist +then=bist_filter_rows",
      "+test=core_reset +then=reset_handshake",
      "+test=register_reset +then=window_reset",
      "+test=registers +then=window_control",
      "+test=fill_order +then=deferred_clear",
      "+test=protocol"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/agu_model.py",
  "macros": [
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_conv3x3_vectors_per_64",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
