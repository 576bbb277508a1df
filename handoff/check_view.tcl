source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] port_timing.tcl]
source $root/constraints/$kit.tcl

read_lef $::env(MACRO_LEF)
read_liberty $::env(VIEW)
read_verilog $::env(WRAPPER)
link_design teq_view

# the same clocks, scan controls and loads as the macro was timed with in
# the mode, which select the view's arcs of that mode
if {$::env(MODE) eq "shift"} {
    set periods [list $shift_period $shift_period]
    set scan 1
} else {
    set periods [list $clk_period $hclk_period]
    set scan 0
}
create_clock -name clk -period [lindex $periods 0] [get_ports clk]
create_clock -name hclk -period [lindex $periods 1] [get_ports hclk]
set_propagated_clock [all_clocks]
set_case_analysis $scan [get_ports scan_mode]
set_case_analysis $scan [get_ports scan_en]
set_load $port_load [all_outputs]

measure_ports $::env(TABLE)

# The view has no parasitics to lose on a later set_load, so one session
# takes every grid point.
foreach point [grid_points $::env(GRID)] {
    apply_grid_point $::env(GRID) $point
    measure_ports $::env(TABLE) @$point
}
