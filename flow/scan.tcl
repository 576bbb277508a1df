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
