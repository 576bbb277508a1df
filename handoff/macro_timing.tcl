source [file join [file dirname [info script]] setup.tcl]
source $root/constraints/$kit.tcl
source [file join [file dirname [info script]] port_timing.tcl]
set corner $::env(CORNER)

read_macro $corner

# The timer keeps a net's reduced parasitics through a later set_load, so
# each condition of the ports is timed in a session of its own and is set
# before the first timing update.
set point $::env(POINT)
if {$point eq "ideal"} {
    measure_ports $::env(TABLE)
    measure_port_skew $::env(TABLE)
} else {
    apply_grid_point $::env(GRID) $point
    measure_ports $::env(TABLE) @$point
}
