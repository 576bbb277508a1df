# Antenna diodes at chosen points. Each target is a net and a point in
# database units; the diode is tied to the net and set at the point, within
# the core. Where a placement region lies within max_shift um of the point,
# the diode joins the nearest one's group and is set at the nearest point of
# its box, since a cell of no group can't stand in the region's rows, and the
# rows beside a pin often belong to one. The diodes are then legalized while
# every other cell keeps its place. A diode that legalizing takes more than
# max_shift um from its point is not beside it, and would only lengthen the
# net, so it is removed again and listed.
proc place_diodes {master_name prefix targets max_shift} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set master [[ord::get_db] findMaster $master_name]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    if {$master eq "NULL"} {
        error "diodes: the kit has no cell $master_name"
    }
    set diodes {}
    set points {}
    set nets {}
    foreach target $targets {
        lassign $target net target_x target_y
        set diode [odb::dbInst_create $block $master ${prefix}_[llength $diodes]]
        set tied 0
        foreach iterm [$diode getITerms] {
            if {[$iterm getSigType] eq "SIGNAL"} {
                $iterm connect $net
                incr tied
            }
        }
        if {$tied != 1} {
            error "diodes: $master_name has $tied signal pins, not one"
        }
        set x [expr {max([$core xMin], min([$core xMax] - [$master getWidth], $target_x))}]
        set y [expr {max([$core yMin], min([$core yMax] - [$master getHeight], $target_y))}]
        set nearest [nearest_region $target_x $target_y [expr {round($max_shift * $dbu)}]]
        if {$nearest ne ""} {
            lassign $nearest group box
            $group addInst $diode
            set x [expr {max([$box xMin], min([$box xMax] - [$master getWidth], $target_x))}]
            set y [expr {max([$box yMin], min([$box yMax] - [$master getHeight], $target_y))}]
        }
        $diode setLocation $x $y
        $diode setPlacementStatus PLACED
        lappend diodes $diode
        lappend points [list $target_x $target_y]
        lappend nets [$net getName]
    }
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $diodes $inst] < 0} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    set kept 0
    set farthest 0
    foreach diode $diodes point $points net $nets {
        lassign [$diode getLocation] x y
        set shift [expr {(abs($x - [lindex $point 0]) + abs($y - [lindex $point 1])) / double($dbu)}]
        if {$shift > $max_shift} {
            puts "diodes: [$diode getName] on $net would stand\
                [format %.1f $shift] um from its point, so it is left out"
            odb::dbInst_destroy $diode
            continue
        }
        set farthest [expr {max($farthest, $shift)}]
        incr kept
    }
    puts "diodes: $kept of [llength $diodes] placed, the farthest [format %.1f $farthest] um from its point"
    global_connect
    return $kept
}

# the group of the placement region whose box lies nearest a point, and the
# box, if one lies within reach (database units)
proc nearest_region {x y reach} {
    set nearest ""
    set best [expr {$reach + 1}]
    foreach region [[ord::get_db_block] getRegions] {
        foreach box [$region getBoundaries] {
            set distance [expr {max([$box xMin] - $x, 0, $x - [$box xMax]) + max([$box yMin] - $y, 0, $y - [$box yMax])}]
            if {$distance < $best} {
                set best $distance
                set nearest [list [lindex [$region getGroups] 0] $box]
            }
        }
    }
    return $nearest
}

# centre of a pin's or an instance's box, in database units
proc box_centre {object} {
    set box [$object getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# the block's own input pins, in name order, each with its net and centre
proc input_pin_targets {} {
    set targets {}
    set bterms [[ord::get_db_block] getBTerms]
    foreach bterm [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $bterms] {
        if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] in {POWER GROUND}} continue
        lappend targets [concat [list [$bterm getNet]] [box_centre $bterm]]
    }
    return $targets
}
