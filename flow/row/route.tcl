source [file join [file dirname [file dirname [info script]]] setup.tcl]
source $flow_dir/reports.tcl
set stage_endpoints {}
set ::clock_tree_built 1
load_stage cts
set_propagated_clock [all_clocks]

# Diodes where the kit has antenna rules (specification, Antennas at the
# pins): beside each of the row's cells that an instance drives, beside each
# of the row's input pins, and beside each of the instances' input pins that
# a wire of the row reaches, in that order, so where the ring is full the
# first kind comes first. An instance's driver joins the row's wire only
# from the layer that its own path reaches, so the row's gates can't rely on
# it. The seam nets join the instances pin to pin, and each instance's own
# diodes stand beside its input pins.
if {[info exists antenna_diode]} {
    source $flow_dir/diodes.tcl
    set driven_cells {}
    set instance_pins {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} continue
            # the row's cells on the net
            set cells {}
            foreach other [$net getITerms] {
                if {![[[$other getInst] getMaster] isBlock]} {
                    lappend cells $other
                }
            }
            if {[$iterm getIoType] eq "INPUT" && ([llength $cells] || [llength [$net getBTerms]])} {
                lappend instance_pins [concat [list $net] [box_centre $iterm]]
            } elseif {[$iterm getIoType] eq "OUTPUT"} {
                foreach cell $cells {
                    if {[$cell getIoType] eq "INPUT"} {
                        lappend driven_cells [concat [list $net] [box_centre [$cell getInst]]]
                    }
                }
            }
        }
    }
    foreach {kind prefix targets} [list "the row's cells that the instances drive" driven_diode $driven_cells \
            "the row's input pins" port_diode [input_pin_targets] \
            "the instances' input pins" pin_diode $instance_pins] {
        set placed [place_diodes $antenna_diode $prefix $targets $diode_max_shift]
        puts "antennas: $placed of [llength $targets] diodes beside $kind"
    }
    check_placement -verbose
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
repair_timing -setup
repair_hold $hold_margin
detailed_placement
global_connect
check_placement -verbose
global_route -start_incremental
global_route -end_incremental -congestion_report_file $results/congestion_repair.rpt

# the router's own antenna repair on what its check still finds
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
