source [file join [file dirname [info script]] setup.tcl]
set mode $::env(MODE)
set corner $::env(CORNER)
set kind $::env(SDC_KIND)

# the delivered netlist and one corner's Liberty and parasitics, nothing else
foreach lib [corner_libraries $corner] {
    read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design teq
read_spef $::env(SPEF)

# The committed file counts the port budgets from the clock tree's mean
# arrival, which it asks the timer for, and the timer then keeps each net's
# reduced parasitics, so they are read again as sign-off reads them.
puts "standalone_sdc_check: reading $::env(SDC)"
if {$kind eq "committed"} {
    set ::KIT $kit
    set ::clock_tree_built 1
    source $::env(SDC)
    read_spef $::env(SPEF)
} elseif {$kind eq "standalone"} {
    read_sdc $::env(SDC)
} else {
    error "standalone_sdc_check: no kind $kind"
}
puts "standalone_sdc_check: read"

# analysis as sign-off sets it
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

proc worst {delay args} {
    set worst ""
    foreach path [find_timing_paths -path_delay $delay -group_path_count 1 -endpoint_path_count 1 {*}$args] {
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
    }
    return [expr {$worst eq "" ? "none" : $worst}]
}

set inputs {}
set outputs {}
foreach port [get_ports *] {
    set name [get_full_name $port]
    if {$name in {clk hclk}} continue
    switch [get_property $port direction] {
        input { lappend inputs $port }
        output { lappend outputs $port }
    }
}

set unit [sta::unit_scale_abbreviation time][sta::unit_suffix time]
set period [get_property [get_clocks clk] period]
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
set input_hold [worst min -from $inputs]
set output_hold [worst min -to $outputs]
puts [format "standalone_sdc_check: result %s %s %s period %s setup %.6g hold %.6g input_hold %s output_hold %s unit %s" \
    $kind $mode $corner $period $setup $hold $input_hold $output_hold $unit]
report_checks -path_delay max -group_path_count 1 -digits 3
report_checks -path_delay min -group_path_count 1 -digits 3
