include = ["signoff/fordyce_ec.limits.toml", "signoff/fordyce_ec.common.toml", "signoff/fordyce_ec.power.toml", "signoff/fordyce_ec_1v1.frozen.toml"]
design = "build/v1.1/src/design.json"

[files]
synth = "build/v1.1/synth/fordyce_ec.v"
def = "build/v1.1/final/fordyce_ec.def"
gds = "build/v1.1/final/fordyce_ec.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[goal]]
figure = "cells_added"
max = 1560

[[goal]]
figure = "cells_removed"
max = 875

[[goal]]
figure = "nets_rerouted"
max = 5600
