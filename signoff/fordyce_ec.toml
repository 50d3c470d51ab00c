include = ["signoff/fordyce_ec.limits.toml", "signoff/fordyce_ec.common.toml", "signoff/fordyce_ec.power.toml"]
design = "design.json"

[files]
synth = "build/synth/fordyce_ec.v"
def = "build/final/fordyce_ec.def"
gds = "build/final/fordyce_ec.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

