{
  "top": "frevo_mmu",
  "files": [
    "build/compact/src/rtl/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "hclk",
      "period_ns": 2.0,
      "target_ns": 2.0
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
      "sync": true
    }
  ],
  "bench": {
    "top": "frevo_mmu_tb",
    "files": [
      "build/compact/src/tb/mmu_ref_model.sv",
      "build/compact/src/tb/mmu_l2_model.sv",
      "build/compact/src/tb/mmu_ahb_master.sv",
      "build/compact/src/tb/frevo_mmu_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=lookup",
      "+test=bist",
      "+test=demap",
      "+test=both_ports",
      "+test=core_reset",
      "+test=fabric_reset",
      "+test=ahb",
      "+test=faults",
      "+test=merge",
      "+test=random",
      "+test=bist_fault +macro_clock_check +stuck_cells=dtlb.g_way[1].u_tag:0:5:1,dtlb.g_way[2].u_data:0:0:1:500,itlb.g_way[1].u_data:0:20:0,walk_cache.u_high:7:110:1,missq.u_store_low:0:3:0,table_cfg.u_store:0:40:1"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "build/compact/src/tb/mmu_ref_model.sv",
  "macros": [
    "fakeram7_128x64",
    "fakeram7_64x256",
    "fakeregfile_32x46",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/compact/config.mk",
    "sdc": [
      "constraints/frevo_mmu_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_walk_interval_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
