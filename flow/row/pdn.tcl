add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails of the ring's rows, and the supply ring that joins them
define_pdn_grid -name row -voltage_domains CORE -pins $row_top_layer
foreach layer $rail_layers {
    add_pdn_stripe -grid row -layer $layer -width $rail_width -followpins -extend_to_core_ring
}
lassign $row_supply_ring_layers ring_horizontal ring_vertical
add_pdn_ring -grid row -layers $row_supply_ring_layers -widths $row_supply_ring_width \
    -spacings $row_supply_ring_spacing -core_offsets $row_supply_ring_offset

# the chip's straps, at the specification's pitch and offset from the west
# instance's origin, so that both instances see them at the same places
# (pdngen counts the offset to a strap's centre from the rows' edge)
set core [[ord::get_db_block] getCoreArea]
if {$row_strap_axis eq "x"} {
    set row_strap_offset [expr {fmod($origin_x + $row_strap_vdd - [$core xMin] / double($dbu), $row_strap_pitch)}]
} else {
    set row_strap_offset [expr {fmod($origin_y + $row_strap_vdd - [$core yMin] / double($dbu), $row_strap_pitch)}]
}
add_pdn_stripe -grid row -layer $row_strap_layer -width $row_strap_width \
    -spacing [expr {$row_strap_vss - $row_strap_vdd - $row_strap_width}] \
    -pitch $row_strap_pitch -offset $row_strap_offset -starts_with POWER -extend_to_core_ring
if {$row_top_layer ne $row_strap_layer} {
    if {![info exists row_top_spacing]} {
        set row_top_spacing [expr {$row_top_pitch / 2 - $row_top_width}]
    }
    if {![info exists row_top_offset]} {
        set row_top_offset [expr {$row_top_pitch / 4 - $row_top_width / 2}]
    }
    add_pdn_stripe -grid row -layer $row_top_layer -width $row_top_width \
        -spacing $row_top_spacing -pitch $row_top_pitch -offset $row_top_offset \
        {*}[expr {[info exists row_top_starts_with] ? [list -starts_with $row_top_starts_with] : {}}] \
        -extend_to_core_ring
}

# straps of the ring alone, which the instances' obstructions cut
if {[info exists row_ring_strap]} {
    lassign $row_ring_strap ring_strap_layer ring_strap_width ring_strap_pitch ring_strap_spacing ring_strap_vdd
    add_pdn_stripe -grid row -layer $ring_strap_layer -width $ring_strap_width \
        -spacing $ring_strap_spacing -pitch $ring_strap_pitch -starts_with POWER -extend_to_core_ring \
        -offset [expr {fmod($origin_x + $ring_strap_vdd - [$core xMin] / double($dbu), $ring_strap_pitch)}]
    add_pdn_connect -grid row -layers [list $ring_strap_layer $row_top_layer] \
        {*}[expr {[info exists row_ring_strap_via] ? $row_ring_strap_via : {}}]
}

# straps across the rows of the rings, kept off each instance's box by an
# obstruction for as long as pdngen runs
set keep_out {}
if {[info exists row_ring_strap_layer]} {
    set layer [$tech findLayer $row_ring_strap_layer]
    set clearance [$layer getSpacing]
    foreach name $instances {
        set box [[$block findInst $name] getBBox]
        lappend keep_out [odb::dbObstruction_create $block $layer [expr {[$box xMin] - $clearance}] \
            [expr {[$box yMin] - $clearance}] [expr {[$box xMax] + $clearance}] [expr {[$box yMax] + $clearance}]]
    }
    add_pdn_stripe -grid row -layer $row_ring_strap_layer -width $row_ring_strap_width \
        -spacing [expr {$row_ring_strap_pitch / 2 - $row_ring_strap_width}] -pitch $row_ring_strap_pitch \
        -offset [expr {$row_ring_strap_pitch / 4 - $row_ring_strap_width / 2}] -extend_to_core_ring
}

set rail_top [lindex $rail_layers end]
if {[llength $rail_layers] > 1} {
    add_pdn_connect -grid row -layers $rail_layers
}
add_pdn_connect -grid row -layers [list $rail_top $ring_vertical]
if {$row_strap_axis eq "x"} {
    add_pdn_connect -grid row -layers [list $rail_top $row_strap_layer] \
        {*}[expr {[llength $row_rail_cut_pitch] ? [list -cut_pitch $row_rail_cut_pitch] : {}}]
}
if {[llength $row_ring_strap_connect]} {
    add_pdn_connect -grid row -layers $row_ring_strap_connect
}
add_pdn_connect -grid row -layers [list $ring_horizontal $ring_vertical]
if {$row_top_layer ne $row_strap_layer} {
    add_pdn_connect -grid row -layers [list $row_strap_layer $row_top_layer]
}

# each instance's top straps meet the chip's straps
define_pdn_grid -name instances -macro -instances $instances -grid_over_boundary
add_pdn_connect -grid instances -layers [list $macro_strap_layer $row_strap_layer] \
    {*}[expr {[llength $macro_cut_pitch] ? [list -cut_pitch $macro_cut_pitch] : {}}]

# The notches hold only the notch pins' wires, but nothing obstructs them in
# the instances' views, so they are blocked on the ring straps' layer while
# the grid is made.
if {[info exists row_ring_strap]} {
    set layer [$tech findLayer $ring_strap_layer]
    foreach name $instances {
        set box [[$block findInst $name] getBBox]
        lappend keep_out [odb::dbObstruction_create $block $layer [$box xMin] [$box yMin] \
            [expr {[$box xMin] + round($notch_width * $dbu)}] [expr {[$box yMin] + round($notch_height * $dbu)}]]
    }
}

pdngen -failed_via_report $results/pdn_failed_vias.rpt
foreach obstruction $keep_out {
    odb::dbObstruction_destroy $obstruction
}

# The supply ring's sides on the pin layer stay plain wires, so the row is
# fed at the chip's straps alone, as a chip feeds it.
if {$row_top_layer in $row_supply_ring_layers} {
    set low [expr {round(($row_strap_axis eq "y" ? $origin_y : $origin_x) * $dbu)}]
    set high [expr {$low + round(($row_strap_axis eq "y" ? $macro_height : 2 * $macro_width) * $dbu)}]
    foreach net [list [$block findNet VDD] [$block findNet VSS]] {
        foreach port [$net getBTerms] {
            foreach pin [$port getBPins] {
                set straps {}
                foreach box [$pin getBoxes] {
                    set centre [expr {$row_strap_axis eq "y" ? ([$box yMin] + [$box yMax]) / 2 : ([$box xMin] + [$box xMax]) / 2}]
                    if {$centre > $low && $centre < $high} {
                        lappend straps [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                    }
                }
                odb::dbBPin_destroy $pin
                set pin [odb::dbBPin_create $port]
                foreach strap $straps {
                    odb::dbBox_create $pin {*}$strap
                }
                $pin setPlacementStatus FIRM
            }
        }
    }
}
