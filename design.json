{
  "top": "plaster_acl",
  "files": [
    "rtl/acl_sync.v",
    "rtl/acl_reset_sync.v",
    "rtl/acl_clock_gate.v",
    "rtl/acl_compare.v",
    "rtl/acl_sram_128x64.v",
    "rtl/acl_sram_256x64.v",
    "rtl/acl_sram_256x128.v",
    "rtl/acl_regfile_128x64.v",
    "rtl/acl_node_step.v",
    "rtl/acl_rule_match.v",
    "rtl/acl_leaf_slot.v",
    "rtl/acl_leaf_select.v",
    "rtl/acl_tree.v",
    "rtl/acl_merge_compare.v",
    "rtl/acl_counter_bank.v",
    "rtl/acl_merge.v",
    "rtl/acl_byte_select.v",
    "rtl/acl_key_crossbar.v",
    "rtl/acl_status.v",
    "rtl/acl_reset_host.v",
    "rtl/acl_reset_core.v",
    "rtl/acl_ahb_slave.v",
    "rtl/acl_update_engine.v",
    "rtl/plaster_acl.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "hclk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "plaster_acl_tb",
    "files": [
      "tb/plaster_acl_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=rewrite",
      "+test=counters",
      "+test=status",
      "+test=core_reset",
      "+test=ahb_reset",
      "+test=overlap_reset",
      "+test=priority",
      "+test=errors",
      "+test=walk"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/acl_model.py",
  "macros": [
    "fakeram7_128x64",
    "fakeram_256x64",
    "fakeram_256x128",
    "fakeregfile_128x64",
    "acl_tree",
    "acl_merge"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/plaster_acl/config.mk",
    "sdc": [
      "constraints/plaster_acl.sdc"
    ]
  },
  "goal": {
    "figure": "bench_lookups_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "doc/plan.rst",
      "doc/interface.rst"
    ]
  }
}
