# revision 1, an ECO on the routed layout of revision 0
include = ["signoff/teq_asap7.limits.toml", "signoff/faults_r1.toml", "signoff/common.toml", "signoff/teq_asap7.crossings.toml"]
design = "designs/teq_asap7_r1.json"

[files]
synth = "build/asap7/r1/synth/teq.v"
def = "build/asap7/r1/layout/final.def"
gds = "build/asap7/r1/layout/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/teq_func.sdc"]
vars = { KIT = "asap7" }

[[mode]]
name = "shift"
sdc = ["constraints/teq_shift.sdc"]
vars = { KIT = "asap7" }

# hand-off views, renewed by make update-views REV=r1
[[rebuilt]]
committed = "views/r1/teq_asap7*"
built = "build/checks/asap7_r1/views/teq_asap7*"

# the routed database of revision 0 after its eco stage
[frozen]
start = "build/asap7/layout/eco_eco.def"
keep = ["ports", "pins", "pin_order", "outline", "placement"]

# the ECO plan's figures (specification, Revisions): the new flop and its
# logic, nothing moved, resized or removed, and the nets whose pins change
# with one neighbour for each new cell that the router may route again
[[goal]]
figure = "cells_added"
min = 17
max = 17

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 55
