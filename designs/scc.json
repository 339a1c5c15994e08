{
  "top": "scc",
  "files": [
    "rtl/scc_pkg.sv",
    "rtl/common/scc_clock_gate.sv",
    "rtl/common/scc_ram_256x128.sv",
    "rtl/common/scc_ram_256x64.sv",
    "rtl/common/scc_ram_64x256.sv",
    "rtl/common/scc_sync.sv",
    "rtl/slice/scc_slice.sv",
    "rtl/slice/scc_slice_hash.sv",
    "rtl/slice/scc_slice_syndrome.sv",
    "rtl/slice/scc_slice_templates.sv",
    "rtl/slice/scc_slice_way.sv",
    "rtl/top/scc.sv",
    "rtl/top/scc_apb.sv",
    "rtl/top/scc_broadcast.sv",
    "rtl/top/scc_builder.sv",
    "rtl/top/scc_control.sv",
    "rtl/top/scc_counters.sv",
    "rtl/top/scc_delay_line.sv",
    "rtl/top/scc_key.sv",
    "rtl/top/scc_merge.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    },
    {
      "port": "apb_pclk",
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
      "port": "apb_presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "scc_tb",
    "files": [
      "tb/scc_tb_pkg.sv",
      "tb/scc_tb_model.sv",
      "tb/scc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/vectors"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=vectors",
      "+test=writes",
      "+test=ecc",
      "+test=occupancy",
      "+test=priority",
      "+test=reset_core",
      "+test=reset_apb",
      "+test=reset_min",
      "+test=apb_errors",
      "+test=tables +unit=1",
      "+test=counters"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/scc_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeram7_64x256",
    "scc_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "flow/scc/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_lookups_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
