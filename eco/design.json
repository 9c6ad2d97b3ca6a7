{
  "top": "tlas",
  "files": [
    "build/tlas_release/rtl/tlas_clock_gate.sv",
    "build/tlas_release/rtl/tlas_sync.sv",
    "build/tlas_release/rtl/tlas_reset_sync.sv",
    "build/tlas_release/rtl/tlas_sram_256x128.sv",
    "build/tlas_release/rtl/tlas_sram_256x32.sv",
    "build/tlas_release/rtl/tlas_sram_64x256.sv",
    "build/tlas_release/rtl/tlas_fma_recode.sv",
    "build/tlas_release/rtl/tlas_fma_core.sv",
    "build/tlas_release/rtl/tlas_fma.sv",
    "build/tlas_release/rtl/tlas_fma_slice.sv",
    "build/tlas_release/rtl/tlas_transform.sv",
    "build/tlas_release/rtl/tlas_l1_port.sv",
    "build/tlas_release/rtl/tlas_miss_tracker.sv",
    "build/tlas_release/rtl/tlas_node_cache.sv",
    "build/tlas_release/rtl/tlas_instance_cache.sv",
    "build/tlas_release/rtl/tlas_ray_stack.sv",
    "build/tlas_release/rtl/tlas_ray_table.sv",
    "build/tlas_release/rtl/tlas_blas_port.sv",
    "build/tlas_release/rtl/tlas_stall.sv",
    "build/tlas_release/rtl/tlas_csr.sv",
    "build/tlas_release/rtl/tlas_passthrough.sv",
    "build/tlas_release/rtl/tlas.sv"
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
      "build/tlas_release/tb/tlas_tb.sv"
    ],
    "inc": [
      "build/tlas_release/tb"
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
      "+test=passthrough",
      "+test=error_info",
      "+test=stack_inactive",
      "+test=lookup_errors"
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
      "GGADS - Ein bibliotheksunabh\u00e4ngiges Layoutsynthesesystem f\u00fcr benutzerdefinierbare Gate-Array-Master-Strukturen"
    ]
  }
}
