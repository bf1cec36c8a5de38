include = "signoff/lecce_rfe.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/results/asap7/lecce_rfe/base/1_2_yosys.v"
odb = "build/flow/results/asap7/lecce_rfe/base/6_final.odb"
gds = "build/flow/results/asap7/lecce_rfe/base/6_final.gds"

[[macro]]
name = "fakeram7_2048x39"

[[macro]]
name = "fakeram7_256x256"

[[mode]]
name = "func"
sdc = ["constraints/lecce_rfe_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lecce_rfe_shift.sdc"]

# scan chains are stitched after placement, so the RTL carries the ports alone
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped and stitched after placement; the RTL ties scan_out low"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "fab_rst_n"]
modes = ["func"]
reason = "asynchronous reset pins, each into the two-stage synchronizer of its own domain"

[power]
mode = "func"

# clock and reset pins take the same driver as the data ports
[[timing.port]]
name = "core_clk"
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = "fab_clk"
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = "core_rst_n"
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = "fab_rst_n"
driver = "BUFx4_ASAP7_75t_L"

# shift mode: every port at 2.0 ns of the 5.0 ns clock, as the specification states
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5
