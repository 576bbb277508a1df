# Endpoints under a hold slack at the fast corner, one mode, with their class
# and the launch-to-capture clock skew, from a routed DEF and its extracted
# parasitics, timed as the eco stage times them. With no CORNER, only the
# cells and the loads of each cell's outputs are written, for the eco
# stage's cell attribution.
source [file join [file dirname [file dirname [file normalize [info script]]]] handoff setup.tcl]
set out [open $::env(OUT) w]

if {![info exists ::env(CORNER)]} {
    foreach lib [corner_libraries [expr {[string match asap7* $kit] ? "FF" : "fast_1p32V_m40C"}]] {
        read_liberty $lib
    }
    read_def $::env(DEF)
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        set loads {}
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal]} continue
            set net [$iterm getNet]
            if {$net eq "NULL"} continue
            foreach load [$net getITerms] {
                if {[$load isInputSignal]} {
                    lappend loads [[$load getInst] getName]/[[$load getMTerm] getName]
                }
            }
            foreach bterm [$net getBTerms] {
                lappend loads [$bterm getName]
            }
        }
        puts $out [join [list cell [$inst getName] [$master getName] [format %.5f $area] [join $loads " "]] "\t"]
    }
    close $out
    puts "hold_classes: cells written"
    exit 0
}

set corner $::env(CORNER)
set mode $::env(MODE)
foreach lib [corner_libraries $corner] {
    read_liberty $lib
}
read_def $::env(DEF)
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $root/constraints/teq_$mode.sdc

# Path ends go stale once another query times the design, so their
# figures are gathered first and the launch clocks read after.
set rows {}
foreach end [find_timing_paths -path_delay min -slack_max $::env(SLACK_MAX) -group_path_count 1000000 \
        -endpoint_path_count 1] {
    set path [$end path]
    set start_pin [[$path start_path] pin]
    # the pin ahead of a register's output on the path is its clock pin
    set clock_pin ""
    if {![$start_pin is_top_level_port]} {
        set pins [$path pins]
        set clock_pin [get_full_name [lindex $pins [expr {[lsearch -exact $pins $start_pin] + 1}]]]
    }
    lappend rows [list [get_full_name [$end pin]] [get_full_name $start_pin] $clock_pin [$end slack] \
        [$end target_clk_delay]]
}

foreach row $rows {
    lassign $row end_pin start_pin clock_pin slack capture
    if {$clock_pin eq ""} {
        set kind port
        set skew ""
    } else {
        set kind register
        set launch [sta::time_ui_sta [get_property [get_pins $clock_pin] arrival_min_rise]]
        set skew [format %.2f [expr {($capture - $launch) * 1e12}]]
    }
    puts $out [join [list path $mode $end_pin $start_pin $kind [format %.2f [expr {$slack * 1e12}]] $skew \
        [format %.2f [expr {$capture * 1e12}]]] "\t"]
}
close $out
puts "hold_classes: $mode: [llength $rows] endpoints under $::env(SLACK_MAX)"
