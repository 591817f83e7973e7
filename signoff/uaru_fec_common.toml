# Sign-off settings of uaru_fec that both outlines and both speed grades share: port budgets,
# macros, scan inserts, crossings and allowances

# Port budgets that the locked limits leave open, as the constraints give them
[[timing.port]]
name = "ing_ready"
output_ns = [0.0, 0.45]

[[timing.port]]
name = "ing_*"
modes = ["shift"]
input_ns = [0.0, 0.45]

[[timing.port]]
name = "ret_ready"
input_ns = [0.0, 0.55]

[[timing.port]]
name = "ret_*"
modes = ["shift"]
output_ns = [0.0, 0.55]
load_ff = 10

[[timing.port]]
name = "bist_*"
output_ns = [0.0, 0.45]

[[timing.port]]
name = "scan_phase"
modes = ["shift"]
output_ns = [0.0, 0.45]

[[timing.port]]
name = "scan_*"
modes = ["func", "capture"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flops are swapped for scan flops after the floorplan and stitched into chains after global placement"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "functional reset, asynchronous at the pin, two-flop synchronizer on group clock 0"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift", "capture"]
reason = "the synchronizer flops are scan flops, so in test modes their data pins also see the scan path"

[[crossing]]
scheme = "reset"
from = ["test_rst_n"]
reason = "test reset, asynchronous at the pin, one two-flop synchronizer on test_clk in the shift ring and one on clk in the capture controller"

# The group clock cells gate clk and test_clk with enables held in latches that are open while
# each clock is low, so an enable never changes during a pulse.
[[allow]]
what = "latch"
names = ["g_group[0].u_group_clock.u_clk_latch", "g_group[0].u_group_clock.u_test_latch",
         "g_group[1].u_group_clock.u_clk_latch", "g_group[1].u_group_clock.u_test_latch",
         "g_group[2].u_group_clock.u_clk_latch", "g_group[2].u_group_clock.u_test_latch",
         "g_group[3].u_group_clock.u_clk_latch", "g_group[3].u_group_clock.u_test_latch"]
reason = "enable latches of the group clock cells, open while their clock is low"

[[allow]]
what = "unread_input"
names = ["ing_data[63]"]
reason = "bit 31 of the odd component's syndrome is reserved and zero, and a header uses no field in bit 63"
