# row of two instances on IHP SG13G2: the kit's figures and the instances' clock arrival
source [file join [file dirname [info script]] ihp.tcl]
source [file join [file dirname [info script]] pair_ihp_arrival.tcl]

set instance_corner(slow) slow_1p08V_125C
set instance_corner(fast) fast_1p32V_m40C
