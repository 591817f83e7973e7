# Sign-off configuration of uaru_fec
include = "signoff/uaru_fec.limits.toml"
design = "design.json"

[files]
synth = "build/flow/synth/uaru_fec.v"
def = "build/backend/11_eco.def"
gds = "build/backend/uaru_fec.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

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

# Bumps stand on a 50 um grid from (25, 25) um, VDD and VSS as a checkerboard, 20 um across.
# Each bump feeds the M9 straps of its net that run wholly beneath it, at its centre line. A bump
# over the die edge feeds only the straps beneath it that lie inside the die.
[power]
mode = "func"
# IR is judged at the workload's busiest window, the 1,500 cycles after a steady ingest with the
# most retire records, where the units issue in about 72% of cycles and 8 to 10 of the 12 update
# queues take updates, as the testbench marks it with these figures.
from_ns = "busy_start_ns"
to_ns = "busy_end_ns"
# Sources written by scripts/size_outline.py (make outline) from the die and the M9 straps.
# 5 columns and 3 rows of bumps, 3 of them over the die edge, one line for each bump.
sources.VDD = [
    ["M9", 18.75, 25.0], ["M9", 23.75, 25.0], ["M9", 28.75, 25.0], ["M9", 33.75, 25.0],
    ["M9", 18.75, 125.0], ["M9", 23.75, 125.0], ["M9", 28.75, 125.0], ["M9", 33.75, 125.0],
    ["M9", 68.75, 75.0], ["M9", 73.75, 75.0], ["M9", 78.75, 75.0], ["M9", 83.75, 75.0],
    ["M9", 118.75, 25.0], ["M9", 123.75, 25.0], ["M9", 128.75, 25.0], ["M9", 133.75, 25.0],
    ["M9", 118.75, 125.0], ["M9", 123.75, 125.0], ["M9", 128.75, 125.0], ["M9", 133.75, 125.0],
    ["M9", 168.75, 75.0], ["M9", 173.75, 75.0], ["M9", 178.75, 75.0], ["M9", 183.75, 75.0],
    ["M9", 218.75, 25.0], ["M9", 223.75, 25.0], ["M9", 228.75, 25.0],
    ["M9", 218.75, 125.0], ["M9", 223.75, 125.0], ["M9", 228.75, 125.0],
]
sources.VSS = [
    ["M9", 16.25, 75.0], ["M9", 21.25, 75.0], ["M9", 26.25, 75.0], ["M9", 31.25, 75.0],
    ["M9", 66.25, 25.0], ["M9", 71.25, 25.0], ["M9", 76.25, 25.0], ["M9", 81.25, 25.0],
    ["M9", 66.25, 125.0], ["M9", 71.25, 125.0], ["M9", 76.25, 125.0], ["M9", 81.25, 125.0],
    ["M9", 116.25, 75.0], ["M9", 121.25, 75.0], ["M9", 126.25, 75.0], ["M9", 131.25, 75.0],
    ["M9", 166.25, 25.0], ["M9", 171.25, 25.0], ["M9", 176.25, 25.0], ["M9", 181.25, 25.0],
    ["M9", 166.25, 125.0], ["M9", 171.25, 125.0], ["M9", 176.25, 125.0], ["M9", 181.25, 125.0],
    ["M9", 216.25, 75.0], ["M9", 221.25, 75.0], ["M9", 226.25, 75.0],
]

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

# Hand-off views committed beside the design; make handoff rebuilds them from the final database.
[[rebuilt]]
committed = "handoff/uaru_fec.lef"
built = "build/handoff/uaru_fec.lef"

[[rebuilt]]
committed = "handoff/uaru_fec_*.lib"
built = "build/handoff/uaru_fec_*.lib"

[[rebuilt]]
committed = "handoff/uaru_fec_*.sdc"
built = "build/handoff/uaru_fec_*.sdc"
