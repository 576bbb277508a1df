# two abutted instances of revision 1 on IHP SG13G2, signed off as a hierarchy
include = ["signoff/teq_pair_ihp.limits.toml", "signoff/teq_pair_ihp.ports.toml", "signoff/pair_common.toml"]
design = "designs/teq_pair_ihp.json"

[files]
synth = "build/pair_ihp/synth/teq_pair.v"
def = "build/pair_ihp/layout/final.def"
gds = "build/pair_ihp/layout/final.gds"

# each instance is the hardened block of the revision-1 level
[[macro]]
name = "teq"
lef = "views/r1/teq_ihp.lef"
gds = "build/ihp/r1/layout/final.gds"
lib = { slow = "views/r1/teq_ihp_slow_1p08V_125C.lib", typical = "views/r1/teq_ihp_typ_1p20V_25C.lib", fast = "views/r1/teq_ihp_fast_1p32V_m40C.lib" }
report = "build/signoff/teq_ihp_r1/report.json"

[[mode]]
name = "func"
sdc = ["constraints/teq_pair_func.sdc"]
vars = { KIT = "pair_ihp" }

[[mode]]
name = "shift"
sdc = ["constraints/teq_pair_shift.sdc"]
vars = { KIT = "pair_ihp" }
