include = "signoff/adelboden_fec.limits.toml"
design = "design.json"

[files]
synth = "build/synth/adelboden_fec.v"
def = "build/flow/results/asap7/adelboden_fec/base/6_final.def"
gds = "build/flow/results/asap7/adelboden_fec/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeregfile_32x46"
model = ["tb/models/fakeregfile_32x46.v"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan flip-flops replace plain ones after the floorplan and the chains are stitched after global placement"

[[crossing]]
scheme = "reset"
from = ["rst_n", "rst_link_n"]
modes = ["func"]
reason = "asynchronous reset pins, asserted into the capture synchronizers on clk_f"

[[crossing]]
scheme = "other"
from = ["rst_n", "rst_link_n"]
modes = ["shift"]
reason = "shift mode bypasses the synchronizers, and the pins are held inactive through shift and capture"

# ports without a budget in the specification: the test, clock and reset pins, the forwarded clocks,
# and every port in shift mode, as the constraints give them
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.200]
output_ns = [0.0, 0.200]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "clk_*_out"
modes = ["func"]
load_ff = 5

[[timing.port]]
name = "*"
modes = ["func"]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 1.000]
output_ns = [0.0, 1.000]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5
