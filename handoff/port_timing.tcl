# Ports are timed with zero delays on their own clock, so that each slack
# gives the arc of the view. The macro and its view are measured alike.

# rst_n is asynchronous and bounded by a maximum delay that ignores clock
# latency, which no Liberty arc states, so no path is timed from it.
set asynchronous_inputs {rst_n}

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

proc measure_ports {file} {
    global asynchronous_inputs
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

    set table [open $file w]
    foreach port $inputs {
        set name [get_full_name $port]
        set clock [port_clock $name]
        set period [get_property [get_clocks $clock] period]
        set late [worst_path max -from $port]
        set early [worst_path min -from $port]
        puts $table [join [list setup $name $clock [expr {$late eq "" ? "none" : $period - $late}]] \t]
        puts $table [join [list hold $name $clock [expr {$early eq "" ? "none" : -$early}]] \t]
    }
    foreach port $outputs {
        set name [get_full_name $port]
        set clock [port_clock $name]
        set period [get_property [get_clocks $clock] period]
        set late [worst_path max -to $port]
        set early [worst_path min -to $port]
        puts $table [join [list output_max $name $clock [expr {$late eq "" ? "none" : $period - $late}]] \t]
        puts $table [join [list output_min $name $clock [expr {$early eq "" ? "none" : $early}]] \t]
    }

    # insertion delay of rising edges at the registers, or at the macro pin
    # with the tree inside it
    foreach clock {clk hclk} {
        with_output_to_variable text [list report_clock_latency -clock $clock -include_internal_latency -digits 4]
        if {![regexp {rise -> rise.*?\n\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+latency} $text -> low high]} {
            close $table
            error "port_timing: no latency of $clock in\n$text"
        }
        puts $table [join [list latency_min $clock $clock $low] \t]
        puts $table [join [list latency_max $clock $clock $high] \t]
    }
    close $table
}
