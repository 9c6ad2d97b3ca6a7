tests/unit/tlas_sram_tb.sv
rtl/tlas_sram_256x128.sv
rtl/tlas_sram_256x32.sv
rtl/tlas_sram_64x256.sv
rtl/tlas_clock_gate.sv
tb/macros/fakeram_256x128.sv
tb/macros/fakeram7_256x32.sv
tb/macros/fakeram7_64x256.sv
tests/unit/ICGx1_ASAP7_75t_R.sv
