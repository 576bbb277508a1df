# speed grade 1.2 GHz, a new layout of revision 1's RTL on the outline of teq_asap7
include = ["signoff/teq_asap7_1g2.limits.toml", "signoff/faults_r1.toml", "signoff/common.toml", "signoff/teq_asap7_1g2.crossings.toml"]
design = "designs/teq_asap7_1g2.json"

[files]
synth = "build/asap7_1g2/synth/teq.v"
def = "build/asap7_1g2/layout/final.def"
gds = "build/asap7_1g2/layout/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/teq_func.sdc"]
vars = { KIT = "asap7_1g2" }

[[mode]]
name = "shift"
sdc = ["constraints/teq_shift.sdc"]
vars = { KIT = "asap7_1g2" }

# hand-off views, renewed by make update-views KIT=asap7_1g2
[[rebuilt]]
committed = "views/1g2/teq_asap7_1g2*"
built = "build/checks/asap7_1g2/views/teq_asap7_1g2*"
