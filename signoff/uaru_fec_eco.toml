# Sign-off of release 1.3 at the 1.0 GHz grade: release 1.2's database with the metal-only fix
# eco/$eco, whose patched RTL and bench entries the design description gives
include = ["signoff/uaru_fec.limits.toml", "signoff/uaru_fec_common.toml"]
design = "design_eco.json"

[vars]
eco = "flush_sweep"

[files]
synth = "build/eco/$eco/synth/uaru_fec.v"
def = "build/eco/$eco/12_metal_eco.def"
gds = "build/eco/$eco/uaru_fec.gds"

# Every cell keeps its master and place and the base layers stay those of the release database.
[frozen]
start = "build/backend/11_eco.def"
keep = ["base_layers", "placement", "clock_tree", "ports", "pins", "pin_order", "outline"]
reason = "a metal-only fix changes wires and vias from M1 up on the cells that the release placed"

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
