source [file join [file dirname [info script]] setup.tcl]
set mode $::env(MODE)
set corner $::env(CORNER)
set committed $root/constraints/teq_$mode.sdc

# routed macro with the committed constraints, as sign-off reads it
foreach lib [corner_libraries $corner] {
    read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design teq
read_spef $::env(SPEF)

# Each port budget counts from a register near the mean clock arrival. The
# pin that each clock's delays name is recorded as they are set.
set reference_pins {}
foreach command {set_input_delay set_output_delay} {
    rename ::$command ::committed_$command
    proc ::$command {args} [format {
        set at [lsearch -exact $args -reference_pin]
        if {$at >= 0} {
            set clock [lindex $args [lsearch -exact $args -clock]+1]
            dict lappend ::reference_pins [get_name [get_clocks $clock]] [lindex $args $at+1]
        }
        uplevel 1 [list ::committed_%s {*}$args]
    } $command]
}

set ::KIT $kit
set ::clock_tree_built 1
source $committed

# The timer keeps a net's reduced parasitics once an arrival has been asked
# for, so the parasitics are read again before the arrivals are taken.
read_spef $::env(SPEF)

# analysis as sign-off sets it
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

set arrivals {}
dict for {clock pins} $reference_pins {
    set names [lsort -unique [lmap pin $pins { get_full_name $pin }]]
    if {[llength $names] != 1} {
        error "standalone_sdc: $clock counts from [llength $names] pins: $names"
    }
    set pin [lindex $pins 0]
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {![string is double -strict $late] || ![string is double -strict $early]} {
        error "standalone_sdc: no clock arrival at $names"
    }
    dict set arrivals $clock [dict create max $late min $early]
    puts "standalone_sdc: $mode $corner: $clock counts from [lindex $names 0], late $late, early $early"
}

set time_unit [sta::unit_scale_abbreviation time][sta::unit_suffix time]
set capacitance_unit [sta::unit_scale_abbreviation capacitance][sta::unit_suffix capacitance]

# The committed file is evaluated again in an interpreter of its own, in
# which every constraint is recorded with its line instead of being set, and
# object queries stay as written so that the chip's timer matches them.
set reader [interp create]
$reader eval [list set ::KIT $kit]
$reader eval [list set ::clock_tree_built 1]
$reader eval [list set root $root]
$reader eval [list set committed $committed]
$reader eval {
    set calls {}

    rename source source_file
    proc source {file} {
        if {[string first $::root/ [file normalize $file]/] != 0} {
            return
        }
        uplevel #0 [list source_file $file]
    }

    proc query {command words} {
        set text $command
        foreach word $words {
            append text [expr {[string match -* $word] ? " $word" : " {$word}"}]
        }
        return "\[$text\]"
    }
    foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells all_inputs all_outputs all_clocks
                     all_registers} {
        proc $command {args} "query $command \$args"
    }

    proc at_mean_arrival {clock} {
        return [list -clock $clock -reference_pin mean_arrival]
    }

    proc unknown {args} {
        set frame [info frame -1]
        if {[dict get $frame type] ne "source" || [file normalize [dict get $frame file]] ne $::committed} {
            error "standalone_sdc: [lindex $args 0] is called outside the constraints file"
        }
        lappend ::calls [list [dict get $frame line] $args]
        return
    }
}
$reader eval [list source_file $committed]
set calls [$reader eval {set calls}]
interp delete $reader

proc number {word} {
    if {[string is double -strict $word] && ![string is integer -strict $word]} {
        return [format %.6g $word]
    }
    return $word
}

# A delay from the reference pin becomes a delay from the clock's edge at
# the clock port: the pin's arrival is added to an input delay and taken
# from an output delay. A late delay takes the late arrival and an early
# delay the early one, as the timer does.
proc plain_delay {command words} {
    global arrivals
    set options {}
    set flags {}
    set values {}
    for {set at 0} {$at < [llength $words]} {incr at} {
        set word [lindex $words $at]
        if {$word in {-clock -reference_pin}} {
            dict set options $word [lindex $words [incr at]]
        } elseif {[string match -* $word] && ![string is double -strict $word]} {
            lappend flags $word
        } else {
            lappend values $word
        }
    }
    lassign $values delay objects
    if {![dict exists $options -reference_pin]} {
        return [list $command {*}$words]
    }
    set sides [lmap flag $flags { if {$flag ni {-max -min}} continue; string range $flag 1 end }]
    if {[llength $sides] != 1} {
        error "standalone_sdc: $command from the mean arrival needs exactly one of -max and -min"
    }
    set clock [dict get $options -clock]
    set arrival [dict get $arrivals $clock [lindex $sides 0]]
    set sign [expr {$command eq "set_input_delay" ? 1 : -1}]
    return [list $command -clock $clock {*}$flags [expr {$delay + $sign * $arrival}] $objects]
}

proc render {call} {
    join [lmap word $call { number $word }]
}

set written {}
foreach call $calls {
    lassign $call line words
    if {[lindex $words 0] in {set_input_delay set_output_delay}} {
        set words [plain_delay [lindex $words 0] [lrange $words 1 end]]
    }
    dict lappend written $line [render $words]
}

# Comments and blank lines are kept as they stand. A comment above a command
# that sets nothing here (a source or the kit's figures) is dropped with it,
# and a comment above a variable is kept for the constraint that uses it.
set exceptions {set_false_path set_max_delay set_min_delay set_multicycle_path set_case_analysis set_clock_groups
                set_disable_timing}
set out [open $::env(OUT) w]
puts $out "# generated by '$::env(COMMAND)' from constraints/teq_$mode.sdc on the routed macro at the $corner corner"
puts $out "set_units -time $time_unit -capacitance $capacitance_unit"

proc emit {lines} {
    global out spaced
    if {$spaced} {
        puts $out ""
        set spaced 0
    }
    foreach line $lines {
        puts $out $line
    }
}

set source [open $committed]
set lines [split [string trimright [read $source] \n] \n]
close $source
set comments {}
set spaced 1
set number 0
while {$number < [llength $lines]} {
    set first [incr number]
    set text [lindex $lines $first-1]
    while {![info complete $text\n] && $number < [llength $lines]} {
        append text \n [lindex $lines $number]
        incr number
    }
    set trimmed [string trim $text]
    if {$trimmed eq ""} {
        if {[llength $comments]} {
            emit $comments
            set comments {}
        }
        set spaced 1
        continue
    }
    if {[string index $trimmed 0] eq "#"} {
        lappend comments $trimmed
        continue
    }
    set commands {}
    for {set line $first} {$line <= $number} {incr line} {
        if {[dict exists $written $line]} {
            lappend commands {*}[dict get $written $line]
            dict unset written $line
        }
    }
    if {![llength $commands]} {
        if {![regexp {^set\s} $trimmed]} {
            set comments {}
        }
        continue
    }
    if {[lindex [split [lindex $commands 0]] 0] in $exceptions && ![llength $comments]} {
        error "standalone_sdc: line $first of constraints/teq_$mode.sdc sets an exception without a reason above it"
    }
    emit [list {*}$comments {*}$commands]
    set comments {}
}
close $out

if {[dict size $written]} {
    error "standalone_sdc: constraints on lines [dict keys $written] were not written"
}
puts "standalone_sdc: $mode $corner: [llength $calls] constraints written to $::env(OUT)"
