# two abutted instances of revision 1 on ASAP7, signed off as a hierarchy
include = ["signoff/teq_pair_asap7.limits.toml", "signoff/teq_pair_asap7.ports.toml", "signoff/pair_common.toml"]
design = "designs/teq_pair_asap7.json"

[files]
synth = "build/pair_asap7/synth/teq_pair.v"
def = "build/pair_asap7/layout/final.def"
gds = "build/pair_asap7/layout/final.gds"

# each instance is the hardened block of the revision-1 level
[[macro]]
name = "teq"
lef = "views/r1/teq_asap7.lef"
gds = "build/asap7/r1/layout/final.gds"
lib = { slow = "views/r1/teq_asap7_SS.lib", typical = "views/r1/teq_asap7_TT.lib", fast = "views/r1/teq_asap7_FF.lib" }
report = "build/signoff/teq_asap7_r1/report.json"

[[mode]]
name = "func"
sdc = ["constraints/teq_pair_func.sdc"]
vars = { KIT = "pair_asap7" }

[[mode]]
name = "shift"
sdc = ["constraints/teq_pair_shift.sdc"]
vars = { KIT = "pair_asap7" }
