source [file join [file dirname [info script]] setup.tcl]
source $root/constraints/$kit.tcl
set corner $::env(CORNER)

foreach lib [corner_libraries $corner] {
    read_liberty $lib
}
read_verilog $::env(NETLIST)
read_verilog $::env(PAIR)
link_design -hier teq_pair
foreach instance {u_west u_east} {
    read_spef -path $instance $::env(SPEF)
}

# clocks reach both instances from one port, as the chip balances them
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup $clk_setup_uncertainty [get_clocks clk]
set_clock_uncertainty -hold $hold_uncertainty [get_clocks clk]
create_clock -name hclk -period $hclk_period [get_ports hclk]
set_clock_uncertainty -setup $hclk_setup_uncertainty [get_clocks hclk]
set_clock_uncertainty -hold $hold_uncertainty [get_clocks hclk]
set_propagated_clock [all_clocks]

# The clocks are asynchronous. Each instance's crossings are bounded by its
# own constraints and signed off with it, so the row times each clock alone.
set_clock_groups -asynchronous -group clk -group hclk

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# functional mode
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

set seam [get_nets {seam_data* seam_start}]
if {[llength $seam] != 21} {
    puts "FAIL: the seam has [llength $seam] nets, not 21"
    exit 1
}

if {[info exists ::env(CASE)] && $::env(CASE) ne ""} {
    puts "case: $::env(CASE)"
    source $::env(CASE)
}

# Every path across the seam, and the worst inside the row. The west
# instance reads its own reference output too, so only paths that end in
# the east instance cross the seam.
set failed 0
foreach {delay check} {max setup min hold} {
    set paths {}
    foreach path [find_timing_paths -through $seam -path_delay $delay -group_path_count 1000 -endpoint_path_count 1 -sort_by_slack] {
        if {[string match u_east/* [get_full_name [get_property $path endpoint]]]} {
            lappend paths $path
        }
    }
    if {[llength $paths] == 0} {
        puts "FAIL: $corner $check: no path crosses the seam"
        set failed 1
        continue
    }
    set worst [lindex $paths 0]
    set slack [get_property $worst slack]
    puts [format "flat_two: %s %s: %d paths across the seam, worst slack %.4g from %s to %s" $corner $check \
        [llength $paths] $slack [get_full_name [get_property $worst startpoint]] [get_full_name [get_property $worst endpoint]]]
    if {$slack < 0} {
        puts "FAIL: $corner $check across the seam misses by [format %.4g [expr {-$slack}]]"
        set failed 1
    }
    report_checks -through $seam -path_delay $delay -digits 3
    set row [lindex [find_timing_paths -path_delay $delay -group_path_count 1 -sort_by_slack] 0]
    puts [format "flat_two: %s %s: worst slack in the row %.4g at %s" $corner $check \
        [get_property $row slack] [get_full_name [get_property $row endpoint]]]
}

if {$failed} {
    exit 1
}
puts "flat_two: $corner: PASS"
