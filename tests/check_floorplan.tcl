set root [file dirname [file dirname [file normalize [info script]]]]
set kit $::env(KIT)
source $root/flow/$kit.tcl
source $root/flow/scan.tcl
set results $::env(RESULTS)

# The die is sized so that the routed design fills 58% of the rows outside
# the notch. The clock tree and its hold buffers add 1 to 3% of cell area
# after placement, so the placed design must lie between 54% and 58%.
set utilization_band {54.0 58.0}
# fanout of the scan_en tree, the kit's limit on IHP and 64 on ASAP7,
# which has none
set scan_enable_fanout [expr {$kit eq "ihp" ? 8 : 64}]

set passed 0
set failed 0
proc check {name ok detail} {
    if {$ok} {
        incr ::passed
        puts "PASS: $name"
    } else {
        incr ::failed
        puts "FAIL: $name: $detail"
    }
}

read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
read_def $results/place.def
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
if {[info exists ::env(CASE)]} {
    puts "case: $::env(CASE)"
    source $::env(CASE)
}

proc um {value} { return [expr {double($value) / $::dbu}] }
proc near {a b} { return [expr {abs($a - $b) < 0.002}] }

# outline
set die [$block getDieArea]
check "die is $die_width by $die_height um" \
    [expr {[near [um [$die dx]] $die_width] && [near [um [$die dy]] $die_height]}] \
    "[um [$die dx]] by [um [$die dy]] um"
set points [[$block getDieAreaPolygon] getPoints]
set corners {}
for {set i 0} {$i < [$points size]} {incr i} {
    set point [$points get $i]
    lappend corners [list [um [$point getX]] [um [$point getY]]]
}
if {[lindex $corners 0] eq [lindex $corners end]} { set corners [lrange $corners 0 end-1] }
set expected [list [list $notch_width 0] [list $notch_width $notch_height] [list 0 $notch_height]]
set found 0
foreach corner $expected {
    foreach point $corners {
        if {[near [lindex $point 0] [lindex $corner 0]] && [near [lindex $point 1] [lindex $corner 1]]} { incr found }
    }
}
check "the outline is an L with the south-west notch" [expr {[llength $corners] == 6 && $found == 3}] "corners $corners"

# nothing in the notch
proc in_notch {x0 y0 x1 y1} {
    global notch_width notch_height
    return [expr {$x0 < $notch_width - 1e-6 && $y0 < $notch_height - 1e-6}]
}
set intruders {}
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[in_notch [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]} {
        lappend intruders [$inst getName]
    }
}
check "no cell in the notch" [expr {[llength $intruders] == 0}] "[llength $intruders] cells, such as [lrange $intruders 0 2]"
set rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[in_notch [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]} { lappend rows [$row getName] }
}
check "no row in the notch" [expr {[llength $rows] == 0}] "rows $rows"
set wires {}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach shape [$swire getWires] {
            if {[$shape isVia]} continue
            if {[in_notch [um [$shape xMin]] [um [$shape yMin]] [um [$shape xMax]] [um [$shape yMax]]]} { lappend wires [$net getName] }
        }
    }
}
check "no supply grid over the notch" [expr {[llength $wires] == 0}] "[llength $wires] shapes"

# utilization outside the notch
set cells 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER"} continue
    set cells [expr {$cells + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set rows_area 0.0
foreach row [$block getRows] {
    set box [$row getBBox]
    set rows_area [expr {$rows_area + [um [$box dx]] * [um [$box dy]]}]
}
set utilization [expr {100 * $cells / $rows_area}]
lassign $utilization_band low high
check [format "utilization outside the notch %.1f%% within %s%%" $utilization $utilization_band] \
    [expr {$utilization >= $low && $utilization <= $high}] [format "%.1f um2 of cells in %.1f um2 of rows" $cells $rows_area]

# pin sides
proc pin_box {name} {
    set bterm [$::block findBTerm $name]
    if {$bterm eq "NULL"} { return {} }
    set pins [$bterm getBPins]
    if {[llength $pins] != 1} { return {} }
    set box [lindex [[lindex $pins 0] getBoxes] 0]
    return [list [[$box getTechLayer] getName] [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}
proc side_of {name} {
    global die_width die_height notch_width notch_height
    set box [pin_box $name]
    if {$box eq ""} { return none }
    lassign $box layer x0 y0 x1 y1
    if {[near $y1 $die_height]} { return north }
    if {[near $x0 0] && $y0 >= $notch_height} { return west }
    if {[near $x1 $die_width]} { return east }
    if {[near $y0 $notch_height] && $x1 <= $notch_width} { return notch }
    if {[near $x0 $notch_width] && $y1 <= $notch_height} { return notch }
    if {[near $y0 0]} { return south }
    return inside
}
set misplaced {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    switch -glob $name {
        rx_* { set side notch }
        ref_in_* { set side west }
        ref_out_* { set side east }
        default { set side north }
    }
    set actual [side_of $name]
    if {$actual ne $side} { lappend misplaced "$name on $actual, not $side" }
}
check "every pin on its side" [expr {[llength $misplaced] == 0}] [join [lrange $misplaced 0 4] ", "]

set unmatched {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {![string match ref_in_* $name]} continue
    regsub {^ref_in_} $name ref_out_ partner
    lassign [pin_box $name] layer_in x0 y0_in x1 y1_in
    lassign [pin_box $partner] layer_out x0 y0_out x1 y1_out
    if {$layer_in ne $layer_out || ![near $y0_in $y0_out] || ![near $y1_in $y1_out]} {
        lappend unmatched "$name ($layer_in, $y0_in) and $partner ($layer_out, $y0_out)"
    }
}
check "ref_in and ref_out pins at matching offsets and layers" [expr {[llength $unmatched] == 0}] [join [lrange $unmatched 0 3] ", "]

# scan chains, followed through the buffers that repair put on them
proc is_buffer {inst} {
    set master [$inst getMaster]
    if {[$master isSequential]} { return 0 }
    set inputs 0
    set outputs 0
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ne "SIGNAL"} continue
        if {[$mterm getIoType] eq "INPUT"} { incr inputs }
        if {[$mterm getIoType] eq "OUTPUT"} { incr outputs }
    }
    return [expr {$inputs == 1 && $outputs == 1}]
}

proc chain_loads {net} {
    global scan_masters scan_data_pin
    set found {}
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} { lappend found port [$bterm getName] }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[[$inst getMaster] getName] in $scan_masters} {
            if {[[$iterm getMTerm] getName] eq $scan_data_pin} { lappend found flop $inst }
        } elseif {[is_buffer $inst]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend found {*}[chain_loads [$output getNet]]
                }
            }
        }
    }
    return $found
}

set scan_masters [dict values $scan_map]
set scan_flops 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $scan_masters} { incr scan_flops }
}
set chain_faults {}
set stitched 0
for {set index 0} {$index < $scan_chains_clk + $scan_chains_hclk} {incr index} {
    set expected_clock [expr {$index < $scan_chains_clk ? "clk" : "hclk"}]
    set start [$block findBTerm "scan_in\[$index\]"]
    if {$start eq "NULL" || [$start getNet] eq "NULL"} {
        lappend chain_faults "chain $index has no input"
        continue
    }
    set net [$start getNet]
    set length 0
    set last ""
    while 1 {
        set loads [chain_loads $net]
        set flops [lmap {type object} $loads { expr {$type eq "flop" ? $object : [continue]} }]
        set ports [lmap {type object} $loads { expr {$type eq "port" && [string match scan_out* $object] ? $object : [continue]} }]
        if {[llength $flops] == 0 && [llength $ports] == 1 && [lindex $ports 0] eq "scan_out\[$index\]"} break
        if {[llength $flops] != 1 || [llength $ports] > 0} {
            lappend chain_faults "chain $index breaks after $length flops at net [$net getName]"
            break
        }
        set last [lindex $flops 0]
        set clock [clock_source [$last findITerm [lindex $clock_pins 0]]]
        if {$clock ne $expected_clock} { lappend chain_faults "chain $index holds [$last getName] on '$clock'" }
        incr length
        set net [[$last findITerm $scan_out_pin] getNet]
        if {$net eq "NULL" || $length > $scan_flops} {
            lappend chain_faults "chain $index does not reach scan_out\[$index\]"
            break
        }
    }
    if {$last ne "" && [string match $sync_first_stage [string map {\\ {}} [$last getName]]]} {
        lappend chain_faults "chain $index ends on the synchronizer stage [$last getName]"
    }
    incr stitched $length
    puts "chain $index: $length flops on $expected_clock"
}
check "eight chains, seven on clk and one on hclk" [expr {[llength $chain_faults] == 0}] [join [lrange $chain_faults 0 4] ", "]
set stale {}
foreach bterm [$block getBTerms] {
    set net [$block findNet [$bterm getName]]
    if {$net ne "NULL" && $net ne [$bterm getNet]} { lappend stale [$bterm getName] }
}
check "no net left over under a port's name" [expr {[llength $stale] == 0}] "nets $stale"
check "every scan flop in a chain" [expr {$stitched == $scan_flops && $scan_flops > 0}] "$stitched of $scan_flops flops"
set plain {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [$master getName] in $scan_masters} continue
    if {[string match $scan_keep_out [string map {\\ {}} [$inst getName]]]} continue
    if {[string match *gcp* [$master getName]] || [string match ICG* [$master getName]]} continue
    lappend plain [$inst getName]
}
check "full scan: no plain flops outside the reset synchronizer" [expr {[llength $plain] == 0}] "[llength $plain] such as [lrange $plain 0 2]"

# scan_en reaches every scan flop through its own buffer tree
set enable_loads 0
set widest 0
set others {}
set nets [list [[$block findBTerm scan_en] getNet]]
while {[llength $nets]} {
    set nets [lassign $nets net]
    set fanout 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        incr fanout
        set inst [$iterm getInst]
        if {[[$inst getMaster] getName] in $scan_masters && [[$iterm getMTerm] getName] eq $scan_enable_pin} {
            incr enable_loads
        } elseif {[is_buffer $inst]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
            }
        } else {
            lappend others "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
    set widest [expr {max($widest, $fanout)}]
}
check "scan_en buffered to every scan flop, fanout at most $scan_enable_fanout" \
    [expr {$enable_loads == $scan_flops && $widest <= $scan_enable_fanout}] \
    "$enable_loads of $scan_flops enables, widest net $widest"
puts "scan_en also drives [llength $others] other pins: [lrange $others 0 3]"

# routing layers
set limits [open $root/signoff/teq_$kit.limits.toml]
set text [read $limits]
close $limits
regexp {\ntop_layer = "([^"]+)"} $text -> limit_layer
regexp {\ntop_supply_layer = "([^"]+)"} $text -> limit_supply
check "signal layers $signal_layers end on the top layer $top_layer" \
    [expr {[lindex [split $signal_layers -] 1] eq $top_layer && [info exists limit_layer] && $top_layer eq $limit_layer}] \
    "the limits give [expr {[info exists limit_layer] ? $limit_layer : {no top layer}}]"
set supply_pins {}
foreach net {VDD VSS} {
    foreach bterm [[$block findNet $net] getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] { lappend supply_pins [[$box getTechLayer] getName] }
        }
    }
}
check "supply pins on $grid_pin_layer" \
    [expr {[llength $supply_pins] > 0 && [lsort -unique $supply_pins] eq $grid_pin_layer && [info exists limit_supply] && $limit_supply eq $grid_pin_layer}] \
    "pins on [lsort -unique $supply_pins]"
set high {}
set top_level [[[ord::get_db_tech] findLayer $top_layer] getRoutingLevel]
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    foreach shape [$wire getShapes] {
        if {[$shape isVia]} continue
        if {[[$shape getTechLayer] getRoutingLevel] > $top_level} { lappend high [$net getName] }
    }
}
check "no signal wire above $top_layer" [expr {[llength $high] == 0}] "[llength [lsort -unique $high]] nets"

puts "check_floorplan: $passed passed, $failed failed"
if {$failed} { exit 1 }
