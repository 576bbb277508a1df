source [file join [file dirname [info script]] setup.tcl]
source $root/constraints/$kit.tcl
source [file join [file dirname [info script]] port_timing.tcl]
set corner $::env(CORNER)

read_macro $corner

# The ASAP7 clock gate passes no rising edge in this timer while its test
# input is held at 1, which would leave the training logic unclocked in
# shift, where sign-off times it through the open gate. Its test input is
# held at 0 in its place, which leaves the gate's enable free, so that the
# clock passes as in func. The views are written with the same setting.
if {$::env(MODE) eq "shift"} {
    set test_input [expr {[string match asap7* $kit] ? "SE" : "SCE"}]
    set_case_analysis 0 [get_pins u_core.u_cg.u_cell.u_icg/$test_input]
}

# The timer keeps a net's reduced parasitics through a later set_load, so
# each condition of the ports is timed in a session of its own and is set
# before the first timing update.
set point $::env(POINT)
if {$point eq "ideal"} {
    measure_ports $::env(TABLE)
    if {$::env(MODE) eq "func"} {
        measure_port_skew $::env(TABLE)
    }
} else {
    apply_grid_point $::env(GRID) $point
    measure_ports $::env(TABLE) @$point
}
