tests/unit/tlas_l1_port_tb.sv
rtl/tlas_l1_port.sv
