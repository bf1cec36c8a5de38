`verilator_config

// the kit's behavioural macro models are not ours to clean up
lint_off -file "*/platforms/asap7/verilog/fakeram7_*"
