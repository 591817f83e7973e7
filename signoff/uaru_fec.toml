# Sign-off of uaru_fec at the 1.0 GHz grade
include = ["signoff/uaru_fec.limits.toml", "signoff/uaru_fec_common.toml", "signoff/uaru_fec_outline_landscape.toml"]
design = "design.json"

[files]
synth = "build/flow/synth/uaru_fec.v"
def = "build/backend/11_eco.def"
gds = "build/backend/uaru_fec.gds"

[frozen]
start = "flow/die_1g3.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "release 2.0 takes release 1.3's place in the chip, so it keeps release 1.3's outline, ports and pin shapes and order, which the die DEF holds"

# The constraints read the grade's clk period from CLK_PERIOD_PS, in ps.
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CLK_PERIOD_PS = "1000" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
vars = { CLK_PERIOD_PS = "1000" }

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]
vars = { CLK_PERIOD_PS = "1000" }
