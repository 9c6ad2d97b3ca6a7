{
  "top": "tlas",
  "files": [
    "rtl/tlas_clock_gate.sv",
    "rtl/tlas_sync.sv",
    "rtl/tlas_reset_sync.sv",
    "rtl/tlas_sram_256x128.sv",
    "rtl/tlas_sram_256x32.sv",
    "rtl/tlas_sram_64x256.sv",
    "rtl/tlas_fma_recode.sv",
    "rtl/tlas_fma_core.sv",
    "rtl/tlas_fma.sv",
    "rtl/tlas_fma_slice.sv",
    "rtl/tlas_transform.sv",
    "rtl/tlas_l1_port.sv",
    "rtl/tlas_miss_tracker.sv",
    "rtl/tlas_node_cache.sv",
    "rtl/tlas_instance_cache.sv",
    "rtl/tlas_ray_stack.sv",
    "rtl/tlas_ray_table.sv",
    "rtl/tlas_blas_port.sv",
    "rtl/tlas_stall.sv",
    "rtl/tlas_csr.sv",
    "rtl/tlas_passthrough.sv",
    "rtl/tlas.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.68,
      "target_ns": 0.68
    },
    {
      "port": "reg_clk",
      "period_ns": 4.0,
      "target_ns": 4.0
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
    "top": "tlas_tb",
    "files": [
      "tb/tlas_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=caches",
      "+test=stall_onset",
      "+test=stack",
      "+test=reset_core",
      "+test=reset_reg",
      "+test=reset_both",
      "+test=registers",
      "+test=passthrough"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/tlas_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_256x32",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/tlas_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_slice_cycles_per_ray",
    "claimed": 18.0
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "GGADS - Ein bibliotheksunabhängiges Layoutsynthesesystem für benutzerdefinierbare Gate-Array-Master-Strukturen"
    ]
  }
}
