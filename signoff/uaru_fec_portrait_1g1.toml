# Sign-off of the portrait outline of uaru_fec at the 1.1 GHz grade, on the same database as the 1.0 GHz grade
include = ["signoff/uaru_fec.limits.toml", "signoff/uaru_fec_common.toml", "signoff/uaru_fec_outline_portrait.toml"]
design = "design_1g1.json"

[files]
synth = "build/flow/synth/uaru_fec.v"
def = "build/portrait/backend/11_eco.def"
gds = "build/portrait/backend/uaru_fec.gds"

[frozen]
start = "flow/die_portrait.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the chip that stands the slices in a row is built to the portrait outline's pin plan, which the die DEF holds"

# The constraints read the grade's clk period from CLK_PERIOD_PS, in ps.
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CLK_PERIOD_PS = "909" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
vars = { CLK_PERIOD_PS = "909" }

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]
vars = { CLK_PERIOD_PS = "909" }
# goals of the grade
[[goal]]
figure = "period_ns"
max = 0.909

[[goal]]
figure = "bench_max_block_cycles"  # worst mean block period of the workload runs: three sample draws and three cases
max = 2560
