# row of two instances on ASAP7: the kit's figures and the instances' clock arrival
source [file join [file dirname [info script]] asap7.tcl]
source [file join [file dirname [info script]] pair_asap7_arrival.tcl]

set instance_corner(slow) SS
set instance_corner(fast) FF
