include = ["signoff/fordyce_ec.limits.toml", "signoff/fordyce_ec.common.toml", "signoff/fordyce_ec.power.toml"]
design = "build/v1.2/src/design.json"

[files]
synth = "build/v1.2/synth/fordyce_ec.v"
def = "build/v1.2/final/fordyce_ec.def"
gds = "build/v1.2/final/fordyce_ec.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
