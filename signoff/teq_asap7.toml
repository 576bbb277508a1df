include = ["signoff/teq_asap7.limits.toml", "signoff/faults.toml", "signoff/common.toml", "signoff/teq_asap7.crossings.toml"]
design = "designs/teq_asap7.json"

[files]
synth = "build/asap7/synth/teq.v"
def = "build/asap7/layout/final.def"
gds = "build/asap7/layout/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/teq_func.sdc"]
vars = { KIT = "asap7" }

[[mode]]
name = "shift"
sdc = ["constraints/teq_shift.sdc"]
vars = { KIT = "asap7" }

# hand-off views, renewed by make update-views
[[rebuilt]]
committed = "views/teq_asap7*"
built = "build/checks/asap7/views/teq_asap7*"
