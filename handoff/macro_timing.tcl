source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] port_timing.tcl]
set corner $::env(CORNER)

read_macro $corner
measure_ports $::env(TABLE)
measure_port_skew $::env(TABLE)
