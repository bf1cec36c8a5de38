include = "signoff/lecce_rfe.limits.toml"
design = "design.json"
patience = 4

# the flow's work folder; another run is judged with -D run=build/NAME
[vars]
run = "build/flow"

[files]
synth = "$run/results/asap7/lecce_rfe/base/1_2_yosys.v"
odb = "$run/results/asap7/lecce_rfe/base/6_final.odb"
gds = "$run/results/asap7/lecce_rfe/base/6_final.gds"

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

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "the slave treats NONSEQ and SEQ alike and ignores IDLE and BUSY, so htrans[1] alone decides"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "fab_rst_n"]
modes = ["func"]
reason = "asynchronous reset pins, each into the two-stage synchronizer of its own domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb.bus_req", "u_regs.bus_ack", "u_regs.core_ready"]
reason = "request, acknowledge and core-ready levels of the bus handshake, each into a two-stage rfe_sync of the receiving domain"

[[crossing]]
scheme = "qualified"
from = ["u_ahb.bus_addr", "u_ahb.bus_wdata", "u_ahb.bus_write"]
reason = "request fields, held from before the request rises until the acknowledge falls, taken by the core on its synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_regs.bus_rdata", "u_regs.bus_error"]
reason = "read data and response, held from before the acknowledge rises until the request falls, taken by the slave on its synchronized acknowledge"

[power]
mode = "func"
# one feed point a rail every 40 um on the M9 straps, standing for the bump array
sources.VDD = [["M9", 17.160, 20.000], ["M9", 17.160, 60.000], ["M9", 17.160, 100.000], ["M9", 17.160, 140.000], ["M9", 17.160, 180.000], ["M9", 17.160, 220.000], ["M9", 17.160, 260.000], ["M9", 57.160, 20.000], ["M9", 57.160, 60.000], ["M9", 57.160, 100.000], ["M9", 57.160, 140.000], ["M9", 57.160, 180.000], ["M9", 57.160, 220.000], ["M9", 57.160, 260.000], ["M9", 97.160, 20.000], ["M9", 97.160, 60.000], ["M9", 97.160, 100.000], ["M9", 97.160, 140.000], ["M9", 97.160, 180.000], ["M9", 97.160, 220.000], ["M9", 97.160, 260.000], ["M9", 137.160, 20.000], ["M9", 137.160, 60.000], ["M9", 137.160, 100.000], ["M9", 137.160, 140.000], ["M9", 137.160, 180.000], ["M9", 137.160, 220.000], ["M9", 137.160, 260.000], ["M9", 177.160, 20.000], ["M9", 177.160, 60.000], ["M9", 177.160, 100.000], ["M9", 177.160, 140.000], ["M9", 177.160, 180.000], ["M9", 177.160, 220.000], ["M9", 177.160, 260.000], ["M9", 217.160, 20.000], ["M9", 217.160, 60.000], ["M9", 217.160, 100.000], ["M9", 217.160, 140.000], ["M9", 217.160, 180.000], ["M9", 217.160, 220.000], ["M9", 217.160, 260.000], ["M9", 257.160, 20.000], ["M9", 257.160, 60.000], ["M9", 257.160, 100.000], ["M9", 257.160, 140.000], ["M9", 257.160, 180.000], ["M9", 257.160, 220.000], ["M9", 257.160, 260.000], ["M9", 297.160, 20.000], ["M9", 297.160, 60.000], ["M9", 297.160, 100.000], ["M9", 297.160, 140.000], ["M9", 297.160, 180.000], ["M9", 297.160, 220.000], ["M9", 297.160, 260.000], ["M9", 337.160, 20.000], ["M9", 337.160, 60.000], ["M9", 337.160, 100.000], ["M9", 337.160, 140.000], ["M9", 337.160, 180.000], ["M9", 337.160, 220.000], ["M9", 337.160, 260.000]]
sources.VSS = [["M9", 27.160, 40.000], ["M9", 27.160, 80.000], ["M9", 27.160, 120.000], ["M9", 27.160, 160.000], ["M9", 27.160, 200.000], ["M9", 27.160, 240.000], ["M9", 67.160, 40.000], ["M9", 67.160, 80.000], ["M9", 67.160, 120.000], ["M9", 67.160, 160.000], ["M9", 67.160, 200.000], ["M9", 67.160, 240.000], ["M9", 107.160, 40.000], ["M9", 107.160, 80.000], ["M9", 107.160, 120.000], ["M9", 107.160, 160.000], ["M9", 107.160, 200.000], ["M9", 107.160, 240.000], ["M9", 147.160, 40.000], ["M9", 147.160, 80.000], ["M9", 147.160, 120.000], ["M9", 147.160, 160.000], ["M9", 147.160, 200.000], ["M9", 147.160, 240.000], ["M9", 187.160, 40.000], ["M9", 187.160, 80.000], ["M9", 187.160, 120.000], ["M9", 187.160, 160.000], ["M9", 187.160, 200.000], ["M9", 187.160, 240.000], ["M9", 227.160, 40.000], ["M9", 227.160, 80.000], ["M9", 227.160, 120.000], ["M9", 227.160, 160.000], ["M9", 227.160, 200.000], ["M9", 227.160, 240.000], ["M9", 267.160, 40.000], ["M9", 267.160, 80.000], ["M9", 267.160, 120.000], ["M9", 267.160, 160.000], ["M9", 267.160, 200.000], ["M9", 267.160, 240.000], ["M9", 307.160, 40.000], ["M9", 307.160, 80.000], ["M9", 307.160, 120.000], ["M9", 307.160, 160.000], ["M9", 307.160, 200.000], ["M9", 307.160, 240.000], ["M9", 347.160, 40.000], ["M9", 347.160, 80.000], ["M9", 347.160, 120.000], ["M9", 347.160, 160.000], ["M9", 347.160, 200.000], ["M9", 347.160, 240.000]]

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

# scan ports in mode func, with 40% of their clock as the specification states
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.356]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.356]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

# shift mode: every port at 2.0 ns of the 5.0 ns clock, as the specification states
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5
