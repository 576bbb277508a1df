# Ports are timed with zero delays on their own clock, so that each slack
# gives the arc of the view. The macro and its view are measured alike.

# In func rst_n is asynchronous and bounded by a maximum delay that ignores
# clock latency, which no Liberty arc states, so no path is timed from it.
# In shift it bypasses its synchronizer and is timed as an input on clk.
set asynchronous_inputs [expr {$::env(MODE) eq "func" ? {rst_n} : {}}]

# In shift rst_n also reaches the first stage of the fabric-side reset copy,
# bounded by a maximum delay that ignores clock latency, which no Liberty arc
# states, so only its paths to its own clock are timed.
set own_clock_inputs [expr {$::env(MODE) eq "shift" ? {rst_n} : {}}]

# Conditions of the grid, in the order written
proc grid_points {file} {
    set points {}
    set grid [open $file]
    while {[gets $grid line] >= 0} {
        set point [lindex [split $line \t] 0]
        if {$point ni $points} {
            lappend points $point
        }
    }
    close $grid
    if {[llength $points] == 0} {
        error "port_timing: no grid point in $file"
    }
    return $points
}

# Slews and loads of one grid point. Ports that the grid leaves out get an
# ideal edge and no load.
proc apply_grid_point {file point} {
    set ports [dict create]
    foreach port [get_ports *] {
        dict set ports [get_full_name $port] $port
    }
    set_input_transition 0 [all_inputs]
    set_load 0 [all_outputs]
    set count 0
    set grid [open $file]
    while {[gets $grid line] >= 0} {
        lassign [split $line \t] row_point name quantity value
        if {$row_point ne $point} continue
        if {![dict exists $ports $name]} {
            close $grid
            error "port_timing: the grid names $name, which the design lacks"
        }
        switch $quantity {
            slew { set_input_transition $value [dict get $ports $name] }
            load { set_load $value [dict get $ports $name] }
            default {
                close $grid
                error "port_timing: the grid sets $quantity on $name"
            }
        }
        incr count
    }
    close $grid
    if {$count == 0} {
        error "port_timing: no grid point $point in $file"
    }
}

proc port_clock {name} {
    if {[string match ahb_* $name] || $name in {hresetn scan_in[7] scan_out[7]}} {
        return hclk
    }
    return clk
}

proc worst_path {delay args} {
    set worst ""
    foreach path [find_timing_paths -path_delay $delay -group_path_count 1 -endpoint_path_count 1 {*}$args] {
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < $worst} { set worst $slack }
    }
    return $worst
}

proc measure_ports {file {suffix ""}} {
    global asynchronous_inputs own_clock_inputs
    set inputs {}
    set outputs {}
    foreach port [get_ports *] {
        set name [get_full_name $port]
        if {$name in {clk hclk} || $name in $asynchronous_inputs} continue
        set clock [port_clock $name]
        set direction [get_property $port direction]
        if {$direction eq "input"} {
            set_input_delay 0 -clock $clock $port
            lappend inputs $port
        } elseif {$direction eq "output"} {
            set_output_delay 0 -clock $clock $port
            lappend outputs $port
        }
    }

    set table [open $file a]
    foreach port $inputs {
        set name [get_full_name $port]
        set clock [port_clock $name]
        set period [get_property [get_clocks $clock] period]
        set ends {}
        if {$name in $own_clock_inputs} {
            set ends [list -to [get_clocks $clock]]
        }
        set late [worst_path max -from $port {*}$ends]
        set early [worst_path min -from $port {*}$ends]
        puts $table [join [list setup$suffix $name $clock [expr {$late eq "" ? "none" : $period - $late}]] \t]
        puts $table [join [list hold$suffix $name $clock [expr {$early eq "" ? "none" : -$early}]] \t]
    }
    foreach port $outputs {
        set name [get_full_name $port]
        set clock [port_clock $name]
        set period [get_property [get_clocks $clock] period]
        set late [worst_path max -to $port]
        set early [worst_path min -to $port]
        puts $table [join [list output_max$suffix $name $clock [expr {$late eq "" ? "none" : $period - $late}]] \t]
        puts $table [join [list output_min$suffix $name $clock [expr {$early eq "" ? "none" : $early}]] \t]
    }

    # insertion delay of rising edges at the registers, or at the macro pin
    # with the tree inside it
    foreach clock {clk hclk} {
        with_output_to_variable text [list report_clock_latency -clock $clock -include_internal_latency -digits 4]
        if {![regexp {rise -> rise.*?\n\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+latency} $text -> low high]} {
            close $table
            error "port_timing: no latency of $clock in\n$text"
        }
        puts $table [join [list latency_min$suffix $clock $clock $low] \t]
        puts $table [join [list latency_max$suffix $clock $clock $high] \t]
    }
    close $table
}

# clock pin of the register that holds one end of a path, or nothing at a port
proc register_clock_pin {pin} {
    if {[get_property $pin is_port]} {
        return ""
    }
    return [get_pins -of_objects [get_cells -of_objects $pin] -filter "is_register_clock==1"]
}

# Clock arrival at every register with a path to or from a data port,
# against the mean arrival of all registers of its clock. Setup paths are
# enough because hold paths join the same registers. Arrivals are read only
# after every path is found, because the timer crashed when a pin's arrival
# was read while the paths of a search were still in use.
proc measure_port_skew {file} {
    global asynchronous_inputs
    set registers [dict create clk {} hclk {}]
    foreach port [get_ports *] {
        set name [get_full_name $port]
        if {$name in {clk hclk} || $name in $asynchronous_inputs} continue
        if {[get_property $port direction] eq "input"} {
            set paths [find_timing_paths -path_delay max -from $port -group_path_count 100000 -endpoint_path_count 1]
            set end endpoint
            set clock_end endpoint_clock
        } else {
            set paths [find_timing_paths -path_delay max -to $port -group_path_count 100000 \
                -endpoint_path_count 100000 -unique_paths_to_endpoint]
            set end startpoint
            set clock_end startpoint_clock
        }
        foreach path $paths {
            set pin [register_clock_pin [get_property $path $end]]
            if {$pin eq ""} continue
            set clock [get_name [get_property $path $clock_end]]
            if {![dict exists $registers $clock]} {
                error "port_timing: $name has a path clocked by $clock"
            }
            dict set registers $clock [get_full_name $pin] $pin
        }
    }

    set table [open $file a]
    foreach clock {clk hclk} {
        set sum 0.0
        set count 0
        foreach pin [all_registers -rise_clock $clock -clock_pins] {
            set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
            incr count
        }
        set port_pins [dict get $registers $clock]
        if {$count == 0 || [dict size $port_pins] == 0} {
            close $table
            error "port_timing: $clock has $count registers, [dict size $port_pins] of them on port paths"
        }
        if {[llength [all_registers -fall_clock $clock]] > 0} {
            close $table
            error "port_timing: $clock has registers on its falling edge, which the skew leaves out"
        }
        set mean [expr {$sum / $count}]
        set worst 0.0
        set worst_pin ""
        dict for {name pin} $port_pins {
            set deviation [expr {abs([get_property $pin arrival_max_rise] - $mean)}]
            if {$deviation >= $worst} {
                set worst $deviation
                set worst_pin $name
            }
        }
        puts "port_timing: $clock port skew $worst at $worst_pin, mean $mean of $count registers, [dict size $port_pins] on port paths"
        puts $table [join [list port_skew $clock $clock $worst] \t]
    }
    close $table
}
