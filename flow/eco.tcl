source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/reports.tcl
set ::clock_tree_built 1
load_stage route
set_propagated_clock [all_clocks]
set root [file dirname $flow_dir]

# The router's own extraction reads about 10% more wire capacitance than
# sign-off's on ASAP7, so OpenROAD extracts and times the routed layout here
# as sign-off does, one corner to a session. The sessions of one step run
# side by side, a thread each.
proc start_session {script label settings} {
    set log $::results/eco_$label.log
    set command [list env KIT=$::env(KIT) THREADS=1]
    dict for {name value} $settings {
        lappend command $name=$value
    }
    lappend command openroad -no_splash -threads 1 -exit $script >& $log
    return [list [open |$command w] $log]
}

proc finish_sessions {sessions} {
    set logs {}
    foreach session $sessions {
        lassign $session channel log
        if {[catch {close $channel}]} {
            puts [exec tail -5 $log]
            fail "eco: a session failed, see $log"
        }
        lappend logs $log
    }
    return $logs
}

proc extract_layout {tag} {
    set def $::results/eco_$tag.def
    write_def $def
    set sessions {}
    foreach corner {slow fast} {
        lappend sessions [start_session $::root/handoff/extract.tcl extract_${tag}_$corner \
            [dict create CORNER $::eco_corner($corner) DEF $def SPEF $::results/eco_${tag}_$corner.spef]]
    }
    finish_sessions $sessions
    return $def
}

# Worst slacks and limit violations of one layout in every mode and corner,
# and the endpoints under the hold target at the fast corner
proc time_layout {tag def} {
    set runs {}
    foreach mode {func shift} {
        foreach corner {slow fast} {
            lappend runs $mode $corner [start_session $::flow_dir/eco_timing.tcl timing_${tag}_${mode}_$corner \
                [dict create CORNER $::eco_corner($corner) DEF $def SPEF $::results/eco_${tag}_$corner.spef \
                    MODE $mode HOLD_TARGET $::eco_internal_hold_target PORT_HOLD_TARGET $::eco_hold_target]]
        }
    }
    set ::violations 0
    set ::under_target 0
    foreach {mode corner session} $runs {
        set log [lindex [finish_sessions [list $session]] 0]
        set result [regexp -inline -line {^eco_timing: .*violations (\d+) under_target (\d+)$} [exec cat $log]]
        if {$result eq ""} { fail "eco: no timing result in $log" }
        lassign $result line violations short
        if {![regexp -line {^eco_timing: ports under_target (\d+)$} [exec cat $log] -> ports]} {
            fail "eco: no port result in $log"
        }
        puts "eco $tag $mode $corner: [string range $line 12 end] ports_under_target $ports"
        incr ::violations $violations
        if {$corner eq "fast"} {
            set ::under_target [expr {max($::under_target, $short + $ports)}]
        }
    }
}

# routed layout as sign-off sees it
set before [extract_layout route]
time_layout route $before
if {$violations == 0 && $under_target == 0} {
    puts "eco: nothing misses and no hold is under the target, so the routed layout is kept unchanged"
    write_stage eco
    exit 0
}
puts "eco: $violations violations and $under_target endpoints under the hold target to repair"

# repair on the extracted parasitics
proc net_pins {} {
    set pins [dict create]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} continue
        set names {}
        foreach iterm [$net getITerms] {
            lappend names [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
        }
        dict set pins [$net getName] [lsort $names]
    }
    return $pins
}
proc cell_masters {} {
    set masters [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set masters [$inst getName] [[$inst getMaster] getName]
    }
    return $masters
}
set block [ord::get_db_block]
set pins_before [net_pins]
set masters_before [cell_masters]
foreach corner {slow fast} {
    read_spef -corner $corner $results/eco_route_$corner.spef
}
global_route -start_incremental
repair_limits
repair_timing -setup -skip_pin_swap
repair_hold $eco_internal_hold_margin -skip_pin_swap

# Paths from the ports, and a few endpoints that the repair leaves under the
# margin, get a buffer of their own ahead of the pin, placed at the
# register, where setup has room for it both at the pin and at the driver,
# whose other loads the buffer would slow.
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set setup_floor [sta::time_ui_sta $eco_setup_floor]
for {set round 1} {$round <= 4} {incr round} {
    set mended 0
    set pins [dict create]
    foreach end [concat \
            [find_timing_paths -path_delay min -slack_max $eco_internal_hold_margin -group_path_count 1000 \
                -endpoint_path_count 1] \
            [find_timing_paths -path_delay min -from [all_inputs] -slack_max $eco_hold_margin \
                -group_path_count 1000 -endpoint_path_count 1]] {
        dict set pins [get_full_name [$end pin]] [$end pin]
    }
    foreach pin [dict values $pins] {
        set through [concat [list $pin] [get_pins -quiet -of_objects [get_nets -of_objects $pin] \
            -filter "direction == output"]]
        set setup [find_timing_paths -path_delay max -through $through -group_path_count 1]
        if {$setup ne "" && [[lindex $setup 0] slack] < $setup_floor} {
            puts "eco: [get_full_name $pin] is left, as its driver has too little setup slack for another load"
            continue
        }
        set load [sta::sta_to_db_inst [$pin instance]]
        set location [lmap value [$load getLocation] {expr {double($value) / $dbu}}]
        insert_buffer -buffer_cell $hold_buffer_cell -load_pins $pin -location $location -buffer_name eco_hold \
            -net_name eco_hold
        incr mended
    }
    puts "eco: round $round put a hold buffer ahead of $mended endpoints"
    if {$mended == 0} break
}
adopt_new_cells

# only new and resized cells move
set locked {}
set changed [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $masters_before $name] && [dict get $masters_before $name] eq [[$inst getMaster] getName]} {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    } else {
        dict set changed $name 1
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose
puts "eco: [dict size $changed] new or resized cells"

# nets whose pins changed or moved are routed again
set rerouted 0
dict for {name pins} [net_pins] {
    set moved [expr {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins}]
    foreach pin $pins {
        if {[dict exists $changed [lindex [split $pin /] 0]]} {
            set moved 1
        }
    }
    if {!$moved} continue
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    incr rerouted
}
puts "eco: $rerouted nets routed again"
global_route -end_incremental -congestion_report_file $results/congestion_eco.rpt
set bottom [lindex [split $signal_layers -] 0]
set top [lindex [split $signal_layers -] 1]
detailed_route -output_drc $results/eco_drc.rpt -bottom_routing_layer $bottom -top_routing_layer $top

# antennas of the new wires
if {[check_antennas -report_file $results/eco_antenna.rpt]} {
    repair_antennas
    detailed_route -output_drc $results/eco_drc.rpt -bottom_routing_layer $bottom -top_routing_layer $top
    if {[check_antennas -report_file $results/eco_antenna.rpt]} {
        fail "eco: antenna violations remain after repair"
    }
}
# The router marks the rx_* pins at the notch edge, which no other checker
# reports, so only markers beyond the routed stage's count fail.
proc router_markers {report} {
    return [regexp -all -line {violation type} [exec cat $report]]
}
set markers [router_markers $results/eco_drc.rpt]
set known [router_markers $results/route_drc.rpt]
puts "eco: the router reports $markers markers, $known after routing"
if {$markers > $known} { fail "eco: the router left [expr {$markers - $known}] new violations" }

# results
write_stage eco
set after [extract_layout eco]
time_layout eco $after
puts "eco: $violations violations and $under_target endpoints under the hold target remain"
if {$violations} { fail "eco: the repaired layout misses timing or a limit" }
