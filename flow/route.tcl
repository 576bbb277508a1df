source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/reports.tcl
set ::clock_tree_built 1
load_stage cts
set_propagated_clock [all_clocks]

# Where the kit has antenna rules, each input pin gets a diode beside it. A
# chip's wire into the pin, or at a row's seam an abutted instance's output
# wire, joins the pin's own wire, and its driver protects the pin's gates
# only from the lowest layer that joins the two, so the gates get a diode of
# their own (specification, Antennas at the pins).
if {[info exists antenna_diode]} {
    source $flow_dir/diodes.tcl
    set targets [input_pin_targets]
    set placed [place_diodes $antenna_diode input_diode $targets $diode_max_shift]
    check_placement -verbose
    puts "antennas: $placed of [llength $targets] input pins have a diode beside them"
    if {$placed != [llength $targets]} {
        fail "route: [expr {[llength $targets] - $placed}] input pins have no diode beside them"
    }
}

# global route
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layers adjustment} $routing_adjustments {
    set_global_routing_layer_adjustment $layers $adjustment
}
global_route -congestion_report_file $results/congestion.rpt

# repair on global routes
estimate_parasitics -global_routing
repair_limits global_routing
repair_timing -setup {*}$setup_repair_options
repair_hold $hold_margin
adopt_new_cells
detailed_placement
check_placement -verbose
global_route -start_incremental
global_route -end_incremental -congestion_report_file $results/congestion_repair.rpt

# detailed route
detailed_route -output_drc $results/route_drc.rpt -bottom_routing_layer [lindex [split $signal_layers -] 0] \
    -top_routing_layer [lindex [split $signal_layers -] 1]
check_antennas -report_file $results/antenna.rpt

# results
write_stage route
estimate_parasitics -global_routing
report_stage route
