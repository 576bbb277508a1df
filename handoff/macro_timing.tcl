source [file join [file dirname [info script]] setup.tcl]
source $root/constraints/$kit.tcl
source [file join [file dirname [info script]] port_timing.tcl]
set corner $::env(CORNER)

read_macro $corner

# The timer keeps a net's reduced parasitics through a later set_load, so
# the driven condition is timed in a session of its own.
if {[info exists ::env(DRIVEN)]} {
    drive_ports
    measure_ports $::env(TABLE) _driven
} else {
    measure_ports $::env(TABLE)
    measure_port_skew $::env(TABLE)
}
