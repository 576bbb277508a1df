# Setup paths of a routed layout against another grade's constraints at the
# slow corner: every endpoint under SLACK_MAX with the cells of its worst
# path, and the worst paths in full.
source [file join [file dirname [file dirname [file normalize [info script]]]] handoff setup.tcl]

foreach lib [corner_libraries $::env(CORNER)] {
    read_liberty $lib
}
read_def $::env(DEF)
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $root/constraints/teq_func.sdc

report_tns -digits 2
report_worst_slack -max -digits 2
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -fields {slew cap fanout} -digits 1

# Path ends go stale once another query times the design, so the rows are
# gathered before any cell is looked up.
set rows {}
foreach end [find_timing_paths -path_delay max -slack_max $::env(SLACK_MAX) -group_path_count 1000000 \
        -endpoint_path_count 1] {
    set path [$end path]
    set cells {}
    foreach pin [$path pins] {
        if {[$pin is_top_level_port]} continue
        set inst [$pin instance]
        set name [get_full_name $inst]
        if {[lsearch -exact $cells $name] < 0} {
            lappend cells $name
        }
    }
    lappend rows [list [get_full_name [$end pin]] [get_full_name [[$path start_path] pin]] [$end slack] \
        [$end data_arrival_time] $cells]
}

set out [open $::env(OUT) w]
foreach row $rows {
    lassign $row end_pin start_pin slack arrival cells
    set masters {}
    foreach name $cells {
        lappend masters "$name=[get_property [get_cells $name] ref_name]"
    }
    puts $out [join [list path $end_pin $start_pin [format %.2f [expr {$slack * 1e12}]] \
        [format %.2f [expr {$arrival * 1e12}]] [join $masters " "]] "\t"]
}

# every cell of the layout, for the threshold mix of the whole
foreach inst [get_cells *] {
    puts $out [join [list cell [get_full_name $inst] [get_property $inst ref_name]] "\t"]
}
close $out
puts "speed_grade: [llength $rows] endpoints under $::env(SLACK_MAX)"
