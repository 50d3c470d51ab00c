include = ["signoff/fordyce_ec_compact.limits.toml", "signoff/fordyce_ec.common.toml", "signoff/fordyce_ec_compact.power.toml"]
design = "build/v1.1/src/design.json"

[files]
synth = "build/v1.1/synth/fordyce_ec.v"
def = "build/compact/final/fordyce_ec.def"
gds = "build/compact/final/fordyce_ec.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
