`verilator_config
lint_off -rule LATCH -file "*/ICGx2_ASAP7_75t_L.v"
lint_off -file "*/platforms/asap7/verilog/fakeram7_256x256.sv"
