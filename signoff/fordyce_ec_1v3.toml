include = ["signoff/fordyce_ec.limits.toml", "signoff/fordyce_ec.common.toml", "signoff/fordyce_ec.power.toml"]
design = "build/v1.3/src/design.json"

[files]
synth = "build/v1.3/synth/fordyce_ec.v"
def = "build/v1.3/final/fordyce_ec.def"
gds = "build/v1.3/final/fordyce_ec.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[goal]]
figure = "power_mw"
max = 82.0

[[goal]]
figure = "setup_slack_ns"
min = 0.8

[[goal]]
figure = "hold_slack_ns"
min = 0.05

[frozen]
start = "build/v1.2.1/final/fordyce_ec.def"
keep = ["pins", "pin_order", "outline"]
reason = "Release 1.3 is a full-layer release that takes release 1.2.1's place in the chip: every cell may move, but the die, the core and every pin's shape, edge and order stay as in release 1.2.1."
