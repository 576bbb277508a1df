set revision_dir [file dirname [file normalize [info script]]]
source [file join [file dirname $revision_dir] flow setup.tcl]
source $flow_dir/reports.tcl
source $revision_dir/$::env(KIT).tcl
set root [file dirname $flow_dir]
set start_dir [file dirname $::env(START)]
set ::clock_tree_built 1
read_db $::env(START)
read_constraints
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# The release scripts stay as they are, so the session, net and placement
# procs below repeat the eco stage's.
proc start_session {script label settings} {
    set log $::results/revision_$label.log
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
            fail "revision: a session failed, see $log"
        }
        lappend logs $log
    }
    return $logs
}

proc extract_layout {tag} {
    set def $::results/revision_$tag.def
    write_def $def
    set sessions {}
    foreach corner {slow fast} {
        lappend sessions [start_session $::root/handoff/extract.tcl extract_${tag}_$corner \
            [dict create CORNER $::eco_corner($corner) DEF $def SPEF $::results/revision_${tag}_$corner.spef]]
    }
    finish_sessions $sessions
    return $def
}

# worst slacks and limit violations in every mode and corner
proc time_layout {tag def} {
    set runs {}
    foreach mode {func shift} {
        foreach corner {slow fast} {
            lappend runs $mode $corner [start_session $::flow_dir/eco_timing.tcl timing_${tag}_${mode}_$corner \
                [dict create CORNER $::eco_corner($corner) DEF $def SPEF $::results/revision_${tag}_$corner.spef \
                    MODE $mode HOLD_TARGET $::eco_hold_target]]
        }
    }
    set ::violations 0
    foreach {mode corner session} $runs {
        set log [lindex [finish_sessions [list $session]] 0]
        set result [regexp -inline -line {^eco_timing: .*violations (\d+) under_target (\d+)$} [exec cat $log]]
        if {$result eq ""} { fail "revision: no timing result in $log" }
        lassign $result line violations short
        puts "revision $tag $mode $corner: [string range $line 12 end]"
        incr ::violations $violations
    }
}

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

# start state
set pins_before [net_pins]
set start_cells [dict create]
foreach inst [$block getInsts] {
    dict set start_cells [$inst getName] [[$inst getMaster] getName]
}
global_route -start_incremental

# registers of the change, by their RTL names
proc find_register {name} {
    set found {}
    foreach inst [$::block getInsts] {
        if {[string first "$name\$" [plain_name $inst]] == 0 && [[$inst getMaster] isSequential]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} { fail "revision: [llength $found] registers are named $name" }
    return [lindex $found 0]
}

proc output_pin {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { return $iterm }
    }
    fail "revision: [$inst getName] drives no net"
}

# Cells that one net passes through unchanged or inverted, such as repair
# buffers
proc is_repeater {inst} {
    set inputs 0
    set outputs 0
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} { incr inputs }
        if {[$iterm isOutputSignal]} { incr outputs }
    }
    return [expr {$inputs == 1 && $outputs == 1 && ![[$inst getMaster] isSequential]}]
}

# registers that a net reaches through logic, leaving out the next flop of
# a scan chain
proc reached_registers {net} {
    set reached {}
    set seen [dict create]
    set queue [list $net]
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq $::scan_data_pin} continue
            set inst [$iterm getInst]
            if {[dict exists $seen [$inst getName]]} continue
            dict set seen [$inst getName] 1
            if {[[$inst getMaster] isSequential]} {
                lappend reached [plain_name $inst]
                continue
            }
            foreach pin [$inst getITerms] {
                if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} { lappend queue [$pin getNet] }
            }
        }
    }
    return $reached
}

# a register's output that is 1 when the register holds value
proc register_literal {inst value} {
    set q [$inst findITerm Q]
    if {$q ne "NULL" && [$q getNet] ne "NULL"} {
        set net [$q getNet]
        set holds 1
    } else {
        set net [[$inst findITerm QN] getNet]
        set holds 0
    }
    if {$holds == $value} { return $net }
    regsub {\$.*} [plain_name $inst] {} register
    return [inverted $net hold_target_[string map {. _ [ _ ] {}} $register]_inverted]
}

# an inverter that the net already drives, else a new one
proc inverted {net name} {
    set inverter [lindex [dict get $::revision_cells inv] 0]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [[$inst getMaster] getName] eq $inverter} {
            return [[output_pin $inst] getNet]
        }
    }
    return [add_gate inv $name [list $net]]
}

set new_cells {}
proc add_gate {function name inputs} {
    lassign [dict get $::revision_cells $function] master_name pins output
    set master [[ord::get_db] findMaster $master_name]
    set inst [odb::dbInst_create $::block $master eco_$name]
    foreach pin $pins net $inputs {
        [$inst findITerm $pin] connect $net
    }
    set net [odb::dbNet_create $::block $name]
    [$inst findITerm $output] connect $net
    lappend ::new_cells $inst
    return $net
}

# a net that is 1 when every register holds 0
proc all_zero {name registers} {
    if {[llength $registers] == 1} {
        return [register_literal [lindex $registers 0] 0]
    }
    set inverted {}
    set plain {}
    foreach register $registers {
        set qn [$register findITerm QN]
        if {$qn ne "NULL" && [$qn getNet] ne "NULL"} {
            lappend inverted [$qn getNet]
        } else {
            lappend plain [register_literal $register 1]
        }
    }
    if {$plain eq ""} {
        return [add_gate and[llength $inverted] $name $inverted]
    }
    if {$inverted eq ""} {
        return [add_gate nor[llength $plain] $name $plain]
    }
    fail "revision: the registers of $name have unlike outputs"
}

# a gate between a pin and the net that drives it, which the gate takes in
# place of the word old
proc gate_pin {pin function name inputs} {
    set old [$pin getNet]
    $pin disconnect
    set connected {}
    foreach net $inputs {
        if {$net eq "old"} {
            lappend connected $old
        } else {
            lappend connected $net
        }
    }
    $pin connect [add_gate $function $name $connected]
}

# The copy of a buffered net whose driver is nearest a point. The reset
# tree also holds inverters, so a copy counts only after an even number.
proc nearest_copy {net x y} {
    set best $net
    set best_distance inf
    set seen [dict create]
    set queue [list $net 0]
    while {[llength $queue]} {
        lassign $queue net inverted
        set queue [lrange $queue 2 end]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[$iterm isOutputSignal]} {
                if {$inverted} continue
                lassign [$inst getLocation] driver_x driver_y
                set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
                if {$distance < $best_distance} {
                    set best $net
                    set best_distance $distance
                }
                continue
            }
            set flip -1
            foreach pattern $::revision_buffers {
                if {[string match $pattern $master]} { set flip 0 }
            }
            foreach pattern $::revision_inverters {
                if {[string match $pattern $master]} { set flip 1 }
            }
            if {$flip < 0} continue
            set output [[output_pin $inst] getNet]
            if {[dict exists $seen [$output getName]]} continue
            dict set seen [$output getName] 1
            lappend queue $output [expr {$inverted ^ $flip}]
        }
    }
    return $best
}

# request registers of the channel
set valid [find_register u_link.acc_valid]
set write [find_register u_link.acc_write]
for {set bit 0} {$bit < 8} {incr bit} {
    set address($bit) [find_register "u_link.acc_addr\[$bit\]"]
}
for {set bit 0} {$bit < 3} {incr bit} {
    set size($bit) [find_register "u_link.acc_size\[$bit\]"]
}
set write_data [find_register "u_link.acc_wdata\[1\]"]

# registers that take the change
set train [find_register u_core.u_regs.train]
set read_ctrl [find_register "u_link.link_rdata\[1\]"]
set read_revision [find_register "u_link.link_rdata\[8\]"]

# the target group's copy of the block-end enable is the one whose
# registers are all in the target slices
set update ""
foreach candidate [$block getInsts] {
    if {![regexp {^u_core\.u_train\.update\[\d+\]\$} [plain_name $candidate]]} continue
    set loads [reached_registers [[output_pin $candidate] getNet]]
    set target [llength [lsearch -all $loads u_core.gen_tgt*]]
    puts "revision: [plain_name $candidate] reaches [llength $loads] registers, $target of them in the target slices"
    if {$target > 0} {
        set others [lsearch -all -inline -not $loads u_core.gen_tgt*]
        if {$others ne "" || $update ne ""} { fail "revision: the target group's enable also reaches $others" }
        set update $candidate
    }
}
if {$update eq ""} { fail "revision: no copy of the block-end enable reaches the target slices" }

# HOLD_TARGET, a scan flop beside TRAIN on the same clock, scan enable and
# reset pin
regsub {\.train\$} [$train getName] {.hold_target$} hold_name
set hold [odb::dbInst_create $block [$train getMaster] $hold_name]
lappend new_cells $hold
foreach pin [concat $clock_pins [list $scan_enable_pin RESET_B]] {
    set from [$train findITerm $pin]
    if {$from ne "NULL" && [$from getNet] ne "NULL"} {
        [$hold findITerm $pin] connect [$from getNet]
    }
}
set hold_out [odb::dbNet_create $block hold_target]
[$hold findITerm $scan_out_pin] connect $hold_out
lassign [$train getLocation] train_x train_y
$hold setLocation $train_x $train_y
$hold setPlacementStatus PLACED

# the new flop follows TRAIN's predecessor in its chain
set train_data [$train findITerm $scan_data_pin]
set chain_net [$train_data getNet]
$train_data disconnect
[$hold findITerm $scan_data_pin] connect $chain_net
$train_data connect $hold_out

# CTRL and ID decode from the request registers
set address_high_zero [all_zero hold_target_address_high [list $address(7) $address(6) $address(5) $address(4)]]
set address_low_zero [all_zero hold_target_address_low [list $address(3) $address(1) $address(0)]]
set size_zero [all_zero hold_target_size [list $size(2) $size(0)]]
set valid_high [register_literal $valid 1]
set ctrl_read [add_gate and4 hold_target_ctrl_read \
    [list $valid_high $address_high_zero $address_low_zero [register_literal $address(2) 1]]]
set id_read [add_gate and4 hold_target_id_read \
    [list $valid_high $address_high_zero $address_low_zero [register_literal $address(2) 0]]]
set ctrl_write [add_gate and4 hold_target_ctrl_write \
    [list $ctrl_read [register_literal $write 1] [register_literal $size(1) 1] $size_zero]]

# next state, cleared by the compute reset
set held [register_literal $hold 1]
set ctrl_keep [add_gate inv hold_target_keep [list $ctrl_write]]
set loaded [add_gate and2 hold_target_loaded [list $ctrl_write [register_literal $write_data 1]]]
set next [add_gate ao21 hold_target_next [list $ctrl_keep $held $loaded]]
set reset_root [[output_pin [$block findInst u_rst_sync.u_cell.u_bypass]] getNet]
set reset_n [nearest_copy $reset_root $train_x $train_y]
[$hold findITerm D] connect [add_gate and2 hold_target_d [list $next $reset_n]]

# CTRL[1] and the revision bit ID[8] on their way into the read word
gate_pin [$read_ctrl findITerm D] ao21 hold_target_read_ctrl [list $ctrl_read $held old]
gate_pin [$read_revision findITerm D] or2 hold_target_read_revision [list $id_read old]

# the target group's update is held
gate_pin [$update findITerm D] and2 hold_target_update [list old [register_literal $hold 0]]
puts "revision: [llength $new_cells] new cells"

# new cells start at the mean of the cells they connect to
proc place_new_cells {cells} {
    set unplaced {}
    foreach inst $cells {
        if {![$inst isPlaced]} { lappend unplaced $inst }
    }
    for {set pass 0} {$pass < 8 && [llength $unplaced]} {incr pass} {
        set left {}
        foreach inst $unplaced {
            set count 0
            set sum_x 0
            set sum_y 0
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net isSpecial]} continue
                foreach other [$net getITerms] {
                    set cell [$other getInst]
                    if {$cell eq $inst || ![$cell isPlaced]} continue
                    lassign [$cell getLocation] x y
                    incr sum_x $x
                    incr sum_y $y
                    incr count
                }
            }
            if {$count == 0} {
                lappend left $inst
                continue
            }
            $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
            $inst setPlacementStatus PLACED
        }
        set unplaced $left
    }
    if {[llength $unplaced]} { fail "revision: [llength $unplaced] new cells have no placed neighbour" }
}

# A round's cells go into free sites, and every other cell stays where it is.
proc legalize {cells} {
    place_new_cells $cells
    adopt_new_cells
    set moving [dict create]
    foreach inst $cells {
        dict set moving [$inst getName] 1
    }
    set locked {}
    foreach inst [$::block getInsts] {
        if {![dict exists $moving [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose
    global_connect
}

# nets whose pins changed or belong to new cells are routed again
proc reroute {cells before} {
    set changed [dict create]
    foreach inst $cells {
        dict set changed [$inst getName] 1
    }
    set rerouted 0
    dict for {name pins} [net_pins] {
        set moved [expr {![dict exists $before $name] || [dict get $before $name] ne $pins}]
        foreach pin $pins {
            if {[dict exists $changed [lindex [split $pin /] 0]]} {
                set moved 1
            }
        }
        if {!$moved} continue
        set wire [[$::block findNet $name] getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        incr rerouted
    }
    puts "revision: $rerouted nets routed again"
    global_route -end_incremental -congestion_report_file $::results/congestion_revision.rpt
    set bottom [lindex [split $::signal_layers -] 0]
    set top [lindex [split $::signal_layers -] 1]
    detailed_route -output_drc $::results/revision_drc.rpt -bottom_routing_layer $bottom -top_routing_layer $top
    if {[check_antennas -report_file $::results/revision_antenna.rpt]} {
        repair_antennas
        detailed_route -output_drc $::results/revision_drc.rpt -bottom_routing_layer $bottom -top_routing_layer $top
        if {[check_antennas -report_file $::results/revision_antenna.rpt]} {
            fail "revision: antenna violations remain after repair"
        }
    }
}

legalize $new_cells
reroute $new_cells $pins_before

# The router marks the rx_* pins at the notch edge, which no other checker
# reports, so only markers beyond the release's count fail.
proc router_markers {report} {
    return [regexp -all -line {violation type} [exec cat $report]]
}
set markers [router_markers $results/revision_drc.rpt]
set known [router_markers $start_dir/route_drc.rpt]
puts "revision: the router reports $markers markers, $known in the release"
if {$markers > $known} { fail "revision: the router left [expr {$markers - $known}] new violations" }

# chains as stitched now
proc next_in_chain {net} {
    set queue [list $net]
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        foreach bterm [$net getBTerms] {
            if {[string match scan_out* [$bterm getName]]} { return [list port [$bterm getName]] }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq $::scan_data_pin && [[$inst getMaster] isSequential]} {
                return [list flop $inst]
            }
            if {[is_repeater $inst]} { lappend queue [[output_pin $inst] getNet] }
        }
    }
    return {}
}

for {set index 0} {$index < 8} {incr index} {
    set net [[$block findBTerm "scan_in\[$index\]"] getNet]
    set flops {}
    while {1} {
        lassign [next_in_chain $net] kind object
        if {$kind ne "flop" || [llength $flops] > 10000} break
        lappend flops $object
        set net [[$object findITerm $scan_out_pin] getNet]
    }
    if {$kind ne "port" || $object ne "scan_out\[$index\]"} { fail "revision: chain $index does not end at its scan_out" }
    puts "scan: chain $index has [llength $flops] flops, from [[lindex $flops 0] getName] to [[lindex $flops end] getName]"
}

# Endpoints that the change touched, timed in this session on the extracted
# parasitics. One under the hold target gets a buffer ahead of its pin at
# the register, and the round is placed and routed again.
set touched [list [$hold findITerm D] [$hold findITerm $scan_data_pin] $train_data [$read_ctrl findITerm D] \
    [$read_revision findITerm D] [$update findITerm D]]
set hold_target [sta::time_ui_sta $eco_hold_target]
proc short_endpoints {tag} {
    foreach corner {slow fast} {
        read_spef -corner $corner $::results/revision_${tag}_$corner.spef
    }

    # scan connections are timed here on the functional clocks, whose hold
    # uncertainty is the shift clock's
    unset_case_analysis [get_ports scan_en]
    set short {}
    foreach iterm $::touched {
        set pin [sta::db_to_sta_pin $iterm]
        set setup [[lindex [find_timing_paths -to $pin -path_delay max] 0] slack]
        set hold [[lindex [find_timing_paths -to $pin -path_delay min] 0] slack]
        puts [format "revision: %s setup %.4f hold %.4f" [get_full_name $pin] [sta::time_sta_ui $setup] \
            [sta::time_sta_ui $hold]]
        if {$hold < $::hold_target} { lappend short $pin }
    }
    read_constraints
    return $short
}

set tag routed
extract_layout $tag
set short [short_endpoints $tag]
for {set round 2} {$round <= 3 && [llength $short]} {incr round} {
    set before [net_pins]
    set start [llength [$block getInsts]]
    global_route -start_incremental
    foreach pin $short {
        set load [sta::sta_to_db_inst [$pin instance]]
        set location [lmap value [$load getLocation] {expr {double($value) / $dbu}}]
        insert_buffer -buffer_cell $revision_buffer_cell -load_pins $pin -location $location \
            -buffer_name revision_hold -net_name revision_hold
    }
    set cells [lrange [$block getInsts] $start end]
    lappend new_cells {*}$cells
    puts "revision: round $round put a hold buffer ahead of [llength $cells] endpoints"
    legalize $cells
    reroute $cells $before
    set tag round$round
    extract_layout $tag
    set short [short_endpoints $tag]
}
if {[llength $short]} { fail "revision: [llength $short] touched endpoints stay under the hold target" }
puts "revision: [llength $new_cells] new cells in all"

# results
write_stage eco
time_layout $tag $::results/revision_$tag.def
if {$violations} { fail "revision: the changed layout misses timing or a limit" }
