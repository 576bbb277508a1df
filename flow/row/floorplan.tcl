source [file join [file dirname [file dirname [info script]]] setup.tcl]
source $flow_dir/reports.tcl
set stage_endpoints {}

read_verilog $::env(NETLIST)
link_design $top
read_constraints

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set instances [lsort [lmap inst [$block getInsts] {
    expr {[[$inst getMaster] getName] eq $macro_master ? [$inst getName] : [continue]}
}]]
if {$instances ne {u_east u_west}} {
    fail "row: expected instances u_east and u_west of $macro_master, found $instances"
}

# outline
proc snap {value step} {
    return [expr {ceil($value / $step - 1e-9) * $step}]
}
set origin_x [snap $ring_west $origin_step_x]
set origin_y [snap $ring_south $origin_step_y]
set die_width [expr {$origin_x + 2 * $macro_width + [snap $ring_east $origin_step_x]}]
set die_height [expr {$origin_y + $macro_height + [snap $ring_north $origin_step_y]}]
set inset_x [expr {round($core_inset / $site_width) * $site_width}]
set inset_y [expr {round($core_inset / $row_height) * $row_height}]
initialize_floorplan -site $site -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $inset_x $inset_y [expr {$die_width - $inset_x}] [expr {$die_height - $inset_y}]]
if {[info exists tracks_script]} {
    source $tracks_script
} else {
    foreach {layer x_offset x_pitch y_offset y_pitch} $tracks {
        make_tracks $layer -x_offset $x_offset -x_pitch $x_pitch -y_offset $y_offset -y_pitch $y_pitch
    }
}
puts [format "row: die %.3f x %.3f um, west instance at %.3f %.3f" $die_width $die_height $origin_x $origin_y]

# instances, abutted at one width
foreach {name x} [list u_west $origin_x u_east [expr {$origin_x + $macro_width}]] {
    set inst [$block findInst $name]
    $inst setOrient R0
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($origin_y * $dbu)}]
    $inst setPlacementStatus FIRM
}
cut_rows
if {$tap_cell ne ""} {
    tapcell -distance $tap_distance -tapcell_master $tap_cell
}

# pins: each port beside the instance pin that it feeds
proc pin_box {iterm} {
    set inst [$iterm getInst]
    set transform [$inst getTransform]
    foreach mpin [[$iterm getMTerm] getMPins] {
        foreach box [$mpin getGeometry] {
            set rect [odb::Rect]
            $rect init [$box xMin] [$box yMin] [$box xMax] [$box yMax]
            $transform apply $rect
            return [list [[$box getTechLayer] getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
        }
    }
}

set taken {}
proc free_slot {edge coordinate pitch} {
    global taken
    set step 0
    while 1 {
        foreach candidate [list [expr {$coordinate + $step * $pitch}] [expr {$coordinate - $step * $pitch}]] {
            set key "$edge:[expr {round($candidate)}]"
            if {![dict exists $taken $key]} {
                dict set taken $key 1
                return $candidate
            }
        }
        incr step
    }
}

set die [$block getDieArea]
set pitch_x [expr {round($pin_pitch_vertical * $dbu)}]
set pitch_y [expr {round($pin_pitch_horizontal * $dbu)}]
set west_x [expr {round($origin_x * $dbu)}]
set notch_top [expr {round(($origin_y + $notch_height) * $dbu)}]
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set net [$bterm getNet]
    set pins {}
    foreach iterm [$net getITerms] {
        if {[[$iterm getInst] getName] in $instances} { lappend pins [pin_box $iterm] }
    }
    if {![llength $pins]} { fail "row: port $name reaches no instance pin" }
    set x 0
    set y 0
    foreach pin $pins {
        lassign $pin layer x0 y0 x1 y1
        set x [expr {$x + ($x0 + $x1) / 2 / [llength $pins]}]
        set y [expr {$y + ($y0 + $y1) / 2 / [llength $pins]}]
    }
    lassign [lindex $pins 0] layer
    set owner [lindex [lmap iterm [$net getITerms] { expr {[[$iterm getInst] getName] in $instances ? [$iterm getInst] : [continue]} }] 0]
    set notch_east [expr {[[$owner getBBox] xMin] + round($notch_width * $dbu) - 2 * round($pin_pitch_vertical * $dbu)}]
    set bottom [tcl::mathfunc::min {*}[lmap pin $pins { lindex $pin 2 }]]
    if {$bottom <= $notch_top} {
        # notch pins: on the south edge below the notch
        set edge south
    } elseif {$layer eq $pin_layer_horizontal && $x <= $west_x + $pitch_x} {
        set edge west
    } elseif {$layer eq $pin_layer_horizontal} {
        set edge east
    } else {
        set edge north
    }
    switch $edge {
        north { set x [free_slot north $x $pitch_x]; set location [list [expr {double($x) / $dbu}] $die_height]; set pin_layer $pin_layer_vertical }
        south { set x [free_slot south [expr {min($x, $notch_east)}] $pitch_x]; set location [list [expr {double($x) / $dbu}] 0]; set pin_layer $pin_layer_vertical }
        west { set y [free_slot west $y $pitch_y]; set location [list 0 [expr {double($y) / $dbu}]]; set pin_layer $pin_layer_horizontal }
        east { set y [free_slot east $y $pitch_y]; set location [list $die_width [expr {double($y) / $dbu}]]; set pin_layer $pin_layer_horizontal }
    }
    place_pin -pin_name $name -layer $pin_layer -location $location -force_to_die_boundary
}

source $flow_dir/row/pdn.tcl

write_stage floorplan
report_stage floorplan
