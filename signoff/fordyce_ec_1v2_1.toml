include = ["signoff/fordyce_ec.limits.toml", "signoff/fordyce_ec.common.toml", "signoff/fordyce_ec.power.toml"]
design = "build/v1.2.1/src/design.json"

[files]
synth = "build/v1.2.1/synth/fordyce_ec.v"
def = "build/v1.2.1/final/fordyce_ec.def"
gds = "build/v1.2.1/final/fordyce_ec.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[frozen]
start = "build/v1.2/final/fordyce_ec.def"
keep = ["base_layers", "pins", "pin_order", "outline", "clock_tree"]
layers = ["li1", "via3", "met4", "via4", "met5"]
reason = "Release 1.2.1 is a metal-only revision of release 1.2's final layout: it rewires spare cells and the METAL_REV tie, and routes only the changed nets below via3."

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
min = 90
max = 90

[[fault]]
name = "slot_pairing_removed"
build = "python3 tests/cases/slot_pairing_fault.py removed"
fails = "bench"

[[fault]]
name = "slot_pairing_early_start"
build = "python3 tests/cases/slot_pairing_fault.py early_start"
fails = "bench"

[[fault]]
name = "slot_pairing_no_hold"
build = "python3 tests/cases/slot_pairing_fault.py no_hold"
fails = "bench"

[[fault]]
name = "slot_pairing_low_end"
build = "python3 tests/cases/slot_pairing_fault.py low_end"
fails = "bench"

[[fault]]
name = "slot_pairing_live_delay"
build = "python3 tests/cases/slot_pairing_fault.py live_delay"
fails = "bench"
