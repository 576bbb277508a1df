# Port delays of the row from an instance's budget. In sign-off's sessions,
# one corner at a time, the arrival is that corner's; the flow's sessions hold
# the slow and the fast corner at once, so the latest arrival bounds setup and
# the earliest bounds hold.
proc instance_arrival {mode clock} {
    if {[info exists ::env(SIGNOFF_CORNER)]} {
        set late [lindex $::instance_arrival($mode,$::env(SIGNOFF_CORNER),$clock) 0]
        set early [lindex $::instance_arrival($mode,$::env(SIGNOFF_CORNER),$clock) 1]
    } else {
        set late [lindex $::instance_arrival($mode,$::instance_corner(slow),$clock) 0]
        set early [lindex $::instance_arrival($mode,$::instance_corner(fast),$clock) 1]
    }
    return [list $late $early]
}

# share of the clock's period after the instance's register arrival, and 0 as
# the earliest, on the instance's clock pin
proc port_budget {mode clock side direction share ports} {
    if {![llength $ports]} {
        error "port_budget: no port of $side on $clock"
    }
    lassign [instance_arrival $mode $clock] late early
    set period [get_property [get_clocks $clock] period]
    set reference [list -clock $clock -reference_pin [get_pins u_$side/$clock]]
    if {$direction eq "input"} {
        set_input_delay {*}$reference -max [expr {$share * $period + $late}] $ports
        set_input_delay {*}$reference -min $early $ports
    } else {
        set_output_delay {*}$reference -max [expr {$share * $period - $late}] $ports
        set_output_delay {*}$reference -min [expr {-$early}] $ports
    }
}
