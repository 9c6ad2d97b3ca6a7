tests/unit/tlas_cache_tb.sv
rtl/tlas_node_cache.sv
rtl/tlas_instance_cache.sv
rtl/tlas_miss_tracker.sv
rtl/tlas_l1_port.sv
rtl/tlas_sram_256x128.sv
rtl/tlas_sram_256x32.sv
rtl/tlas_clock_gate.sv
tb/macros/fakeram_256x128.sv
tb/macros/fakeram7_256x32.sv
tests/unit/ICGx1_ASAP7_75t_R.sv
