rtl/tlas_clock_gate.sv
rtl/tlas_sync.sv
rtl/tlas_reset_sync.sv
rtl/tlas_sram_256x128.sv
rtl/tlas_sram_256x32.sv
rtl/tlas_sram_64x256.sv
rtl/tlas_fma_recode.sv
rtl/tlas_fma_core.sv
rtl/tlas_fma.sv
rtl/tlas_fma_slice.sv
rtl/tlas_transform.sv
rtl/tlas_l1_port.sv
rtl/tlas_miss_tracker.sv
rtl/tlas_node_cache.sv
rtl/tlas_instance_cache.sv
rtl/tlas_ray_stack.sv
rtl/tlas_ray_table.sv
rtl/tlas_blas_port.sv
rtl/tlas_stall.sv
rtl/tlas_csr.sv
rtl/tlas_passthrough.sv
rtl/tlas.sv
tb/macros/fakeram_256x128.sv
tb/macros/fakeram7_256x32.sv
tb/macros/fakeram7_64x256.sv
tests/unit/ICGx1_ASAP7_75t_R.sv
tests/unit/INVx1_ASAP7_75t_R.sv
tests/unit/AO22x1_ASAP7_75t_R.sv
tests/xprop/tlas_xprop_tb.sv
