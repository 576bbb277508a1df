source [file join [file dirname [file dirname [file normalize [info script]]]] handoff setup.tcl]
set corner $::env(CORNER)
set mode $::env(MODE)
set target $::env(HOLD_TARGET)

foreach lib [corner_libraries $corner] {
    read_liberty $lib
}
read_def $::env(DEF)
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $root/constraints/teq_$mode.sdc

proc worst {kind} {
    with_output_to_variable text [list report_worst_slack -$kind -digits 4]
    if {![regexp {worst slack\s+(?:max\s+|min\s+)?(-?[0-9.]+)} $text -> slack]} {
        error "eco_timing: no worst $kind slack in: $text"
    }
    return $slack
}

# endpoints under the hold target
proc count_lines {command pattern} {
    with_output_to_variable text $command
    return [regexp -all -line $pattern $text]
}
proc count_violated {command} {
    return [count_lines $command {\(VIOLATED\)$}]
}
set short [count_lines [list report_checks -path_delay min -slack_max $target -group_path_count 100000 \
    -endpoint_path_count 1 -format end -digits 4] {\((MET|VIOLATED)\)$}]

# paths from the ports may have a target of their own
if {[info exists ::env(PORT_HOLD_TARGET)]} {
    set short_ports [count_lines [list report_checks -path_delay min -from [all_inputs] \
        -slack_max $::env(PORT_HOLD_TARGET) -group_path_count 100000 -endpoint_path_count 1 -format end -digits 4] \
        {\((MET|VIOLATED)\)$}]
    puts "eco_timing: ports under_target $short_ports"
}

set setup [worst max]
set hold [worst min]
set slew [count_violated {report_check_types -max_slew -violators -max_count 100000 -no_line_splits}]
set capacitance [count_violated {report_check_types -max_capacitance -violators -max_count 100000 -no_line_splits}]
set fanout [count_violated {report_check_types -max_fanout -violators -max_count 100000 -no_line_splits}]
set violations [expr {$slew + $capacitance + $fanout + ($setup < 0) + ($hold < 0)}]
report_checks -path_delay min -group_path_count 3 -format end -digits 4
report_checks -path_delay max -group_path_count 3 -format end -digits 4
report_checks -path_delay min -from [all_inputs] -group_path_count 3 -format end -digits 4
puts [format "eco_timing: setup %s hold %s slew %d capacitance %d fanout %d violations %d under_target %d" \
    $setup $hold $slew $capacitance $fanout $violations $short]
