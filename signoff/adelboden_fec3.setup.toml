# macros, scan, crossings and port budgets of adelboden_fec3, shared by release 2.1, its metal revisions and its
# speed grades; each level names its own modes, since the constraints follow the grade

[[macro]]
name = "fakeregfile_32x46"
model = ["tb/models/fakeregfile_32x46.v"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan flip-flops replace plain ones after the floorplan and the chains are stitched after global placement"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lock-up latches where a scan chain passes from the clk_f tree to the clk_h tree and from the clk_h tree to the clk_q tree; they sit on the scan path alone"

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

