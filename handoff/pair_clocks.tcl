source [file join [file dirname [info script]] setup.tcl]
set corner $::env(CORNER)

# the row at one corner, with the instances by their views
read_lef $::env(MACRO_LEF)
foreach lib [corner_libraries $corner] {
    read_liberty $lib
}
read_liberty $::env(MACRO_LIB)
read_def $::env(DEF)
if {[string match asap7* $kit]} {
    source $rc_script
}
define_process_corner -ext_model_index 0 $rcx_rules
extract_parasitics -ext_model_file $rcx_rules
set scale [corner_capacitance $corner]
if {$scale != 1.0} {
    adjust_rc -cc_factor $scale -gndc_factor $scale
}

set ::KIT pair_$kit
set ::env(SIGNOFF_CORNER) $corner
set ::clock_tree_built 1
read_sdc $::env(SDC)

# arrival of each clock's rising edge at both instances' clock pins, early
# and late, in the kit's time unit
foreach clock {clk hclk} {
    set times {}
    foreach side {west east} {
        with_output_to_variable text [list report_arrival -digits 6 [get_pins u_$side/$clock]]
        set head "($clock ^) r "
        set at [string first $head $text]
        if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
            puts "pair_clocks: error: no arrival of $clock at u_$side/$clock"
            puts $text
            exit 1
        }
        lappend times $early $late
    }
    puts "pair_clocks: $corner $clock [join $times { }]"
}
