source [file join [file dirname [file dirname [info script]]] setup.tcl]
source $flow_dir/reports.tcl
set stage_endpoints {}
load_stage place

# Each clock gets one buffer midway between the two instances' clock pins,
# which lie one instance width apart, so both branches are mirror images and
# both instances see one insertion delay.
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
proc pin_center {pin} {
    set box [[[ord::get_db_block] findITerm [get_full_name $pin]] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}
foreach clock {clk hclk} {
    set sinks [get_pins "u_west/$clock u_east/$clock"]
    set x 0
    foreach sink $sinks {
        set box [pin_center $sink]
        set x [expr {$x + [lindex $box 0] / 2}]
    }
    set y [expr {[lindex [pin_center [lindex $sinks 0]] 1] + $clock_buffer_rise}]
    insert_buffer -buffer_cell $clock_buffer -net $clock -location [list $x $y] \
        -buffer_name ${clock}_root -net_name ${clock}_tree
}
detailed_placement
set_propagated_clock [all_clocks]

# port budgets count from the instances' clock pins, so the constraints are
# read again once the tree stands
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
report_clock_latency

# limits, then setup and hold
repair_limits placement
repair_timing -setup
repair_hold $hold_margin
detailed_placement
estimate_parasitics -placement
global_connect
check_placement -verbose

# results
write_stage cts
report_stage cts
