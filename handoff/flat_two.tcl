source [file join [file dirname [info script]] setup.tcl]
set corner $::env(CORNER)
set mode $::env(MODE)

foreach lib [corner_libraries $corner] {
    read_liberty $lib
}
read_verilog $::env(NETLIST)
read_verilog $::env(ROW)
link_design -hier teq_pair

# the row's own wires, then each instance's
read_spef $::env(ROW_SPEF)
foreach instance {u_west u_east} {
    read_spef -path $instance $::env(SPEF)
}

# The row's constraints count port delays from the instances' clock pins,
# which are module pins here, and the timer times no clock at a module pin.
# Each reference is moved to the row's clock buffer output that drives the
# pin, so the arrival leaves out the short stub wire from buffer to pin.
proc clock_driver {pin} {
    set drivers [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if {[llength $drivers] != 1} {
        puts "FAIL: [get_full_name $pin] has [llength $drivers] drivers in the row"
        exit 1
    }
    return $drivers
}
foreach command {set_input_delay set_output_delay} {
    rename $command row_$command
    proc $command {args} [string map [list COMMAND row_$command] {
        set index [lsearch -exact $args -reference_pin]
        if {$index >= 0} {
            lset args [incr index] [clock_driver [lindex $args $index]]
        }
        COMMAND {*}$args
    }]
}

# The row's constraints take the instances' clock arrival of this corner
# alone, as in sign-off's sessions.
set ::KIT pair_$kit
set ::env(SIGNOFF_CORNER) $corner
set ::clock_tree_built 1
read_sdc $root/constraints/teq_pair_$mode.sdc

# The clocks are asynchronous. Each instance's crossings are bounded by its
# own constraints and signed off with it, so the row times each clock alone.
set_clock_groups -asynchronous -group clk -group hclk

# In shift, scan_mode bypasses each instance's reset synchronizer, whose two
# flops are on no chain, so the release of rst_n at their clear and preset
# pins has no removal bound, as in the instance's own shift constraints.
if {$mode eq "shift"} {
    set synchronizers [get_cells {u_west/u_rst_sync.u_cell.u_first u_west/u_rst_sync.u_cell.u_second
        u_east/u_rst_sync.u_cell.u_first u_east/u_rst_sync.u_cell.u_second}]
    if {[llength $synchronizers] != 4} {
        puts "FAIL: $corner $mode: [llength $synchronizers] reset synchronizer flops, not 4"
        exit 1
    }
    set_false_path -hold -from [get_ports rst_n] -to $synchronizers
}

# the seam joins u_west's ref_out_* to u_east's ref_in_* with no port between
set seam {}
foreach pin [get_pins u_west/ref_out_*] {
    set net [get_nets -of_objects $pin]
    set east [get_pins -quiet -of_objects $net -filter "direction == input"]
    if {[llength $east] == 1 && [string match u_east/ref_in_* [get_full_name $east]]} {
        lappend seam $net
    }
}
if {[llength $seam] != 21} {
    puts "FAIL: $corner $mode: the seam has [llength $seam] nets from u_west to u_east, not 21"
    exit 1
}

# Every driver must carry extracted wires. The row states each seam net as
# a wire on its two pins, so the row's parasitics annotate the seam too; a
# row without those wires leaves the 21 seam drivers partly annotated, which
# is allowed. Cell outputs that drive no load (the adders' CON) are left out.
with_output_to_variable text {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers\.(.*)Found (\d+) partially unannotated drivers} $text -> count list partial]} {
    puts "FAIL: $corner $mode: no parasitic annotation report"
    exit 1
}
set missing {}
foreach name [split [string trim $list] \n] {
    set pin [get_pins [string trim $name]]
    set net [get_nets -quiet -of_objects $pin]
    if {[llength $net] && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
        lappend missing [get_full_name $pin]
    }
}
puts "flat_two: $corner $mode: [llength $missing] drivers without parasitics, $partial partly annotated"
if {[llength $missing] || $partial > 21} {
    puts "FAIL: $corner $mode: [llength $missing] drivers without parasitics ([lrange $missing 0 4]), $partial partly annotated"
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
        puts "FAIL: $corner $mode $check: no path crosses the seam"
        set failed 1
        continue
    }
    set worst [lindex $paths 0]
    set slack [get_property $worst slack]
    puts [format "flat_two: %s %s %s: %d paths across the seam, worst slack %.4g from %s to %s" $corner $mode $check \
        [llength $paths] $slack [get_full_name [get_property $worst startpoint]] [get_full_name [get_property $worst endpoint]]]
    if {$slack < 0} {
        puts "FAIL: $corner $mode $check across the seam misses by [format %.4g [expr {-$slack}]]"
        set failed 1
    }
    report_checks -through $seam -path_delay $delay -digits 3 -fields {slew cap}

    set row [lindex [find_timing_paths -path_delay $delay -group_path_count 1 -sort_by_slack] 0]
    if {$row eq ""} {
        puts "FAIL: $corner $mode $check: no path in the row"
        set failed 1
        continue
    }
    set slack [get_property $row slack]
    puts [format "flat_two: %s %s %s: worst slack in the row %.4g from %s to %s" $corner $mode $check \
        $slack [get_full_name [get_property $row startpoint]] [get_full_name [get_property $row endpoint]]]
    if {$slack < 0} {
        puts "FAIL: $corner $mode $check in the row misses by [format %.4g [expr {-$slack}]]"
        set failed 1
    }
    report_checks -path_delay $delay -digits 3
}

if {$failed} {
    exit 1
}
puts "flat_two: $corner $mode: PASS"
