source [file join [file dirname [file dirname [info script]]] setup.tcl]
source $flow_dir/reports.tcl
set stage_endpoints {}
set ::clock_tree_built 1
load_stage cts
set_propagated_clock [all_clocks]

# global route
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layers adjustment} $routing_adjustments {
    set_global_routing_layer_adjustment $layers $adjustment
}
global_route -congestion_report_file $results/congestion.rpt

# repair on global routes
estimate_parasitics -global_routing
repair_limits global_routing
repair_timing -setup
repair_hold $hold_margin
detailed_placement
global_connect
check_placement -verbose
global_route -start_incremental
global_route -end_incremental -congestion_report_file $results/congestion_repair.rpt

# Where the kit has antenna rules, the router's antenna repair puts diodes
# where its own check finds a net over the ratio. The instances' input pins
# have diodes of their own beside them, inside the instance, which also
# serve the seam nets (specification, Antennas at the pins).
if {[info exists antenna_diode]} {
    repair_antennas $antenna_diode -iterations 5 -ratio_margin 20
    global_connect
    detailed_placement
    check_placement -verbose
}

# detailed route
detailed_route -output_drc $results/route_drc.rpt -bottom_routing_layer [lindex [split $signal_layers -] 0] \
    -top_routing_layer [lindex [split $signal_layers -] 1]

# antennas that the router's own layer changes left, each round routed again
if {[info exists antenna_diode]} {
    for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
        repair_antennas $antenna_diode -ratio_margin 20
        global_connect
        detailed_placement
        detailed_route -output_drc $results/route_drc.rpt -bottom_routing_layer [lindex [split $signal_layers -] 0] \
            -top_routing_layer [lindex [split $signal_layers -] 1]
    }
}
check_antennas -report_file $results/antenna.rpt

# results
write_stage route
estimate_parasitics -global_routing
report_stage route
