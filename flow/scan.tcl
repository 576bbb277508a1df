# the reset synchronizer keeps its plain flops, because it is bypassed in
# shift and its asynchronous reset has no scan twin on ASAP7
set scan_keep_out {u_rst_sync[./]*}

# each synchronizer's first stage is followed in its chain by its own
# second stage, so that no chain ends on it and it feeds only that stage
set sync_first_stage {*_sync[./]u_cell[./]u_first}
set sync_second_stage {*_sync[./]u_cell[./]u_second}

set scan_chains_clk 7
set scan_chains_hclk 1

proc net_name {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return "" }
    return [$net getName]
}

proc scan_swap {} {
    global scan_map scan_keep_out
    set block [ord::get_db_block]
    set db [ord::get_db]
    set swapped 0
    set kept {}
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        set name [plain_name $inst]
        if {![dict exists $scan_map $master]} {
            if {[[$inst getMaster] isSequential]} { lappend kept "$name ($master)" }
            continue
        }
        if {[string match $scan_keep_out $name]} {
            lappend kept "$name ($master)"
            continue
        }
        set connections {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                lappend connections [[$iterm getMTerm] getName] $net
            }
        }
        set new_master [$db findMaster [dict get $scan_map $master]]
        set raw_name [$inst getName]
        odb::dbInst_destroy $inst
        set inst [odb::dbInst_create $block $new_master $raw_name]
        foreach {pin net} $connections {
            [$inst findITerm $pin] connect $net
        }
        incr swapped
    }
    puts "scan: $swapped flops swapped, [llength $kept] sequential cells kept"
    foreach entry $kept { puts "scan: kept $entry" }
    return $swapped
}

# clock port behind a clock pin, through buffers and clock gates
proc clock_source {iterm} {
    global clock_pins
    for {set depth 0} {$depth < 40} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} { return "" }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} { set driver $candidate }
        }
        if {$driver eq ""} { return "" }
        set inputs {}
        foreach pin [[$driver getInst] getITerms] {
            if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} { lappend inputs $pin }
        }
        set next ""
        foreach pin $inputs {
            if {[[$pin getMTerm] getName] in $clock_pins} { set next $pin }
        }
        if {$next eq "" && [llength $inputs] == 1} { set next [lindex $inputs 0] }
        if {$next eq ""} { return "" }
        set iterm $next
    }
    return ""
}

proc port_net {name} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} { error "scan: port $name is missing" }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

# dead logic behind a net
proc remove_dead_net {net} {
    if {[llength [$net getBTerms]] > 0} return
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} return
    }
    set inputs {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        foreach pin [$inst getITerms] {
            if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} { lappend inputs [$pin getNet] }
        }
        odb::dbInst_destroy $inst
    }
    odb::dbNet_destroy $net
    foreach input [lsort -unique $inputs] {
        remove_dead_net $input
    }
}

# The old net of a tied output keeps the port's name, so it goes with its
# drivers, or a written netlist joins the constant to the port again.
proc drive_port {name net} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} { error "scan: port $name is missing" }
    set old [$bterm getNet]
    if {$old ne "NULL"} {
        $bterm disconnect
        remove_dead_net $old
    }
    $bterm connect $net
}

proc scan_out_net {inst} {
    global scan_out_pin
    set iterm [$inst findITerm $scan_out_pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "scan_[$inst getName]"]
        $iterm connect $net
    }
    return $net
}

# Flops are cut into stripes of equal count from west to east. A stripe
# runs south down its west half and back north up its east half, so both
# ends of every chain lie near the north edge.
proc stripe_order {insts count} {
    set located {}
    foreach inst $insts {
        lassign [$inst getLocation] x y
        lappend located [list $inst $x $y]
    }
    set located [lsort -integer -index 1 $located]
    set total [llength $located]
    set chains {}
    for {set k 0} {$k < $count} {incr k} {
        set first [expr {($k * $total) / $count}]
        set last [expr {(($k + 1) * $total) / $count - 1}]
        set stripe [lrange $located $first $last]
        set half [expr {[llength $stripe] / 2}]
        set west [lsort -integer -decreasing -index 2 [lrange $stripe 0 [expr {$half - 1}]]]
        set east [lsort -integer -index 2 [lrange $stripe $half end]]
        lappend chains [lmap entry [concat $west $east] {lindex $entry 0}]
    }
    return $chains
}

# synchronizer pairs
proc pair_synchronizers {chain seconds} {
    global sync_first_stage
    set ordered {}
    foreach inst $chain {
        lappend ordered $inst
        set name [plain_name $inst]
        if {[string match $sync_first_stage $name]} {
            set key [sync_key $name]
            if {![dict exists $seconds $key]} { error "scan: $name has no second stage" }
            lappend ordered [dict get $seconds $key]
        }
    }
    return $ordered
}

proc sync_key {name} {
    regsub {u_(first|second)$} $name {} key
    return $key
}

proc scan_stitch {} {
    global scan_map scan_data_pin scan_enable_pin clock_pins
    global scan_chains_clk scan_chains_hclk
    global sync_second_stage
    set block [ord::get_db_block]
    set scan_masters [dict values $scan_map]
    set domains [dict create clk {} hclk {}]
    set seconds {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ni $scan_masters} continue
        set name [plain_name $inst]
        if {[string match $sync_second_stage $name]} {
            dict set seconds [sync_key $name] $inst
            continue
        }
        set clock_pin [$inst findITerm [lindex $clock_pins 0]]
        set source [clock_source $clock_pin]
        if {![dict exists $domains $source]} {
            error "scan: [$inst getName] is clocked from '$source'"
        }
        dict lappend domains $source $inst
    }

    set chains [stripe_order [dict get $domains clk] $scan_chains_clk]
    lappend chains {*}[stripe_order [dict get $domains hclk] $scan_chains_hclk]

    set enable [port_net scan_en]
    set index 0
    foreach chain $chains {
        set chain [pair_synchronizers $chain $seconds]
        set previous [port_net "scan_in\[$index\]"]
        foreach inst $chain {
            set data [$inst findITerm $scan_data_pin]
            if {[$data getNet] ne "NULL"} { $data disconnect }
            $data connect $previous
            set select [$inst findITerm $scan_enable_pin]
            if {[$select getNet] ne "NULL"} { $select disconnect }
            $select connect $enable
            set previous [scan_out_net $inst]
        }
        drive_port "scan_out\[$index\]" $previous
        puts "scan: chain $index has [llength $chain] flops, from [[lindex $chain 0] getName] to [[lindex $chain end] getName]"
        incr index
    }
}

# Once the clock tree stands, the flops between the two ends of each chain
# are ordered again, so that most scan connections stay under one leaf
# buffer. One between two leaves loses the derate of both clock paths below
# their common buffer, so on ASAP7 the worst of them held 6 ps less at the
# fast corner than the worst inside a leaf. Each chain keeps its flops and
# its ends, and keeps its old order where the new one would need more wire.
proc clock_leaf {inst} {
    global clock_pins
    set net [[$inst findITerm [lindex $clock_pins 0]] getNet]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [[$iterm getInst] getName] }
    }
    return ""
}

proc is_repeater {inst} {
    set cell [lindex [get_lib_cells -quiet [[$inst getMaster] getName]] 0]
    if {$cell eq ""} { return "" }
    if {[get_property $cell is_inverter]} { return inverter }
    if {[get_property $cell is_buffer]} { return buffer }
    return ""
}

# buffers and inverters left without loads once a scan input has moved
proc remove_dead_repeaters {net} {
    if {[llength [$net getBTerms]] > 0} return
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} return
        set driver [$iterm getInst]
    }
    if {$driver eq "" || [is_repeater $driver] eq ""} return
    set inputs {}
    foreach pin [$driver getITerms] {
        if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} { lappend inputs [$pin getNet] }
    }
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    foreach input $inputs {
        remove_dead_repeaters $input
    }
}

# The repair of the placement may drive a scan input through buffers or a
# pair of inverters, so a chain is followed through them.
proc scan_load {net} {
    global scan_data_pin scan_map
    set scan_masters [dict values $scan_map]
    set nets [list $net 0]
    for {set depth 0} {$depth < 16 && [llength $nets]} {incr depth} {
        set next_nets {}
        foreach {net inverted} $nets {
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                if {[[$iterm getMTerm] getName] eq $scan_data_pin && [[$inst getMaster] getName] in $scan_masters} {
                    if {$inverted} { error "scan: [$inst getName] takes its scan input inverted" }
                    return $inst
                }
                set kind [is_repeater $inst]
                if {$kind eq ""} continue
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend next_nets [$output getNet] [expr {$inverted ^ ($kind eq "inverter")}]
                    }
                }
            }
        }
        set nets $next_nets
    }
    return ""
}

proc chain_flops {index} {
    global scan_out_pin
    set block [ord::get_db_block]
    set net [[$block findBTerm "scan_in\[$index\]"] getNet]
    # the port buffer stands between the port and the first flop
    set first [scan_load $net]
    if {$first eq ""} {
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            foreach output [[$iterm getInst] getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    set first [scan_load [$output getNet]]
                }
            }
        }
    }
    if {$first eq ""} { error "scan: chain $index has no first flop" }
    set chain [list $first]
    while 1 {
        set net [[[lindex $chain end] findITerm $scan_out_pin] getNet]
        if {$net eq "NULL"} break
        set next [scan_load $net]
        if {$next eq ""} break
        lappend chain $next
    }
    return $chain
}

proc hop_length {chain} {
    set length 0
    foreach from [lrange $chain 0 end-1] to [lrange $chain 1 end] {
        lassign [$from getLocation] x0 y0
        lassign [$to getLocation] x1 y1
        incr length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    }
    return $length
}

proc leaf_changes {chain} {
    set changes 0
    foreach from [lrange $chain 0 end-1] to [lrange $chain 1 end] {
        if {[clock_leaf $from] ne [clock_leaf $to]} { incr changes }
    }
    return $changes
}

# Each next flop is the nearest, where a change of leaf counts as a hop of
# leaf_penalty more.
proc order_by_leaf {chain} {
    global sync_first_stage leaf_penalty
    # a synchronizer's second stage stays behind its first
    set units {}
    set skip 0
    foreach inst $chain {
        if {$skip} { set skip 0; continue }
        if {[string match $sync_first_stage [plain_name $inst]]} {
            set position [lsearch -exact $chain $inst]
            lappend units [list $inst [lindex $chain [expr {$position + 1}]]]
            set skip 1
        } else {
            lappend units [list $inst]
        }
    }
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set penalty [expr {$leaf_penalty * $dbu}]
    set rest {}
    foreach unit [lrange $units 1 end-1] {
        lassign [[lindex $unit 0] getLocation] x y
        lappend rest [list $unit $x $y [clock_leaf [lindex $unit 0]] [clock_leaf [lindex $unit end]]]
    }
    set ordered [list [lindex $units 0]]
    lassign [[lindex $units 0 end] getLocation] x0 y0
    set leaf0 [clock_leaf [lindex $units 0 end]]
    while {[llength $rest]} {
        set best 0
        set best_cost ""
        set position 0
        foreach entry $rest {
            lassign $entry unit x y leaf
            set cost [expr {abs($x - $x0) + abs($y - $y0) + ($leaf eq $leaf0 ? 0 : $penalty)}]
            if {$best_cost eq "" || $cost < $best_cost} {
                set best $position
                set best_cost $cost
            }
            incr position
        }
        lassign [lindex $rest $best] unit x0 y0 - leaf0
        lappend ordered $unit
        set rest [lreplace $rest $best $best]
    }
    lappend ordered [lindex $units end]
    return [concat {*}$ordered]
}

proc scan_reorder {} {
    global scan_data_pin scan_chains_clk scan_chains_hclk
    set before_length 0
    set after_length 0
    set before_changes 0
    set after_changes 0
    for {set index 0} {$index < $scan_chains_clk + $scan_chains_hclk} {incr index} {
        set chain [chain_flops $index]
        set ordered [order_by_leaf $chain]
        if {[lsort $ordered] ne [lsort $chain]} { error "scan: chain $index lost flops in its new order" }
        set length [hop_length $chain]
        set changes [leaf_changes $chain]
        incr before_length $length
        incr before_changes $changes
        if {[hop_length $ordered] > $length} {
            puts "scan: chain $index keeps its order, as the new one needs more wire"
            set ordered $chain
        }
        set old_nets {}
        foreach from [lrange $ordered 0 end-1] to [lrange $ordered 1 end] {
            set data [$to findITerm $scan_data_pin]
            set old [$data getNet]
            set new [scan_out_net $from]
            if {$old eq $new} continue
            $data disconnect
            $data connect $new
            lappend old_nets [$old getName]
        }
        foreach name [lsort -unique $old_nets] {
            set net [[ord::get_db_block] findNet $name]
            if {$net ne "NULL"} { remove_dead_repeaters $net }
        }
        if {[chain_flops $index] ne $ordered} { error "scan: chain $index does not follow its new order" }
        incr after_length [hop_length $ordered]
        incr after_changes [leaf_changes $ordered]
    }
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    puts [format "scan: reordered by clock leaf, %d to %d leaf changes, %.1f to %.1f um of hops" \
        $before_changes $after_changes [expr {double($before_length) / $dbu}] [expr {double($after_length) / $dbu}]]
}
