{
  "top": "platte_agu",
  "files": [
    "build/eco/tree/rtl/platte_agu_pkg.sv",
    "build/eco/tree/rtl/clock_gate.sv",
    "build/eco/tree/rtl/sync_cell.sv",
    "build/eco/tree/rtl/reset_sync.sv",
    "build/eco/tree/rtl/sram_256x128.sv",
    "build/eco/tree/rtl/credit_counter.sv",
    "build/eco/tree/rtl/descriptor_queue.sv",
    "build/eco/tree/rtl/address_lane.sv",
    "build/eco/tree/rtl/step_walker.sv",
    "build/eco/tree/rtl/conflict_unit.sv",
    "build/eco/tree/rtl/activation_bank.sv",
    "build/eco/tree/rtl/crossbar.sv",
    "build/eco/tree/rtl/filter_path.sv",
    "build/eco/tree/rtl/fill_port.sv",
    "build/eco/tree/rtl/register_file.sv",
    "build/eco/tree/rtl/register_bridge.sv",
    "build/eco/tree/rtl/memory_bist.sv",
    "build/eco/tree/rtl/platte_agu.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.833333,
      "target_ns": 0.833333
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
      "build/eco/tree/tb/tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco/tree/tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=conv3x3",
      "+test=power_virus",
      "+test=wide_layers",
      "+test=packed_layers",
      "+test=broadcast",
      "+test=back_to_back",
      "+test=bist",
      "+test=core_reset",
      "+test=register_reset",
      "+test=registers +then=window_control",
      "+test=fill_order",
      "+test=protocol"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "build/eco/tree/model/agu_model.py",
  "macros": [
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/func_1g2.sdc"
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
