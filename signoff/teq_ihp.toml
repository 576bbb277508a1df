include = ["signoff/teq_ihp.limits.toml", "signoff/faults.toml", "signoff/common.toml", "signoff/teq_ihp.crossings.toml"]
design = "designs/teq_ihp.json"

[files]
synth = "build/ihp/synth/teq.v"
def = "build/ihp/layout/final.def"
gds = "build/ihp/layout/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/teq_func.sdc"]
vars = { KIT = "ihp" }

[[mode]]
name = "shift"
sdc = ["constraints/teq_shift.sdc"]
vars = { KIT = "ihp" }

# hand-off views, renewed by make update-views
[[rebuilt]]
committed = "views/teq_ihp*"
built = "build/checks/ihp/views/teq_ihp*"
