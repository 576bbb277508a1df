set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# A region closes its boxes to every cell outside its group, so each box is
# sized from its group's cell area at the fill below, and the channels left
# between the boxes take the control logic, the glue and the buffers.
set region_fill 0.58

proc snap_x {x} {
    global site_width
    return [expr {round($x / $site_width) * $site_width}]
}

proc snap_y {y} {
    global row_height
    return [expr {round($y / $row_height) * $row_height}]
}

proc matching_insts {patterns} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [plain_name $inst]
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                lappend found $inst
                break
            }
        }
    }
    return $found
}

proc group_area {patterns} {
    set area 0.0
    foreach inst [matching_insts $patterns] {
        set area [expr {$area + [cell_area $inst]}]
    }
    return $area
}

proc make_region {name boxes patterns} {
    global block dbu
    set insts [matching_insts $patterns]
    if {[llength $insts] == 0} { fail "regions: $name matches no instance" }
    set region [odb::dbRegion_create $block $name]
    $region setRegionType INCLUSIVE
    foreach box $boxes {
        lassign $box x0 y0 x1 y1
        odb::dbBox_create $region [expr {round([snap_x $x0] * $dbu)}] [expr {round([snap_y $y0] * $dbu)}] \
            [expr {round([snap_x $x1] * $dbu)}] [expr {round([snap_y $y1] * $dbu)}]
    }
    set group [odb::dbGroup_create $region $name]
    foreach inst $insts {
        $group addInst $inst
    }
    puts [format "region %-10s %5d instances, boxes %s" $name [llength $insts] $boxes]
}

proc tap_patterns {first last} {
    set patterns {}
    for {set k $first} {$k <= $last} {incr k} {
        lappend patterns "u_core\[./\]gen_tap\\\[$k\\\]\[./\]*"
    }
    return $patterns
}

set tap_count 0
foreach inst [$block getInsts] {
    if {[regexp {^u_core[./]gen_tap\[([0-9]+)\]} [plain_name $inst] -> index]} {
        set tap_count [expr {max($tap_count, $index + 1)}]
    }
}
if {$tap_count < 4} { fail "regions: found $tap_count tap slices" }

set west $margin_x
set east [expr {$die_width - $margin_x}]
set south $margin_y
set north [expr {$die_height - $margin_y}]
set array_west [expr {$notch_width + $margin_x}]
set array_south [expr {$notch_height + $margin_y}]
set middle [expr {($array_west + $east) / 2}]

# north strip
set patterns {u_ahb[./]* u_link[./]*}
set depth [expr {[group_area $patterns] / $region_fill / ($die_width / 2 - $west)}]
make_region fabric [list [list $west [expr {$north - $depth}] [expr {$die_width / 2}] $north]] $patterns
set patterns {u_core[./]u_out[./]*}
set depth [expr {[group_area $patterns] / $region_fill / ($east - $die_width / 2)}]
make_region output [list [list [expr {$die_width / 2}] [expr {$north - $depth}] $east $north]] $patterns
set strip_south [expr {$die_height * (1 - $north_strip_share)}]

# reference column above the notch
set patterns {u_core[./]u_ref[./]* u_core[./]gen_tgt[[]*}
set depth [expr {[group_area $patterns] / $region_fill / ($array_west - $west)}]
make_region reference [list [list $west $array_south $array_west [expr {$array_south + $depth}]]] $patterns

# Taps 0 and 1 form the first slice group and share the strip right of the
# notch with the input registers and the history head.
set first_group 2
set patterns [concat {u_core[./]u_input[./]*} [tap_patterns 0 [expr {$first_group - 1}]]]
set length [expr {[group_area $patterns] / $region_fill / ($notch_height - $south)}]
if {$array_west + $length > $east} { fail "regions: the input strip needs [format %.1f $length] um" }
make_region input [list [list $array_west $south [expr {$array_west + $length}] $notch_height]] $patterns

# The sum tree and the error node sit at the array's centre, in a spine
# that parts the two columns of slices.
set spine_share 0.16
set spine [expr {$spine_share * ($east - $array_west)}]
set patterns {u_core[./]u_sum[./]*}
set height [expr {[group_area $patterns] / $region_fill / $spine}]
set centre [expr {($array_south + $strip_south) / 2}]
make_region sum [list [list [expr {$middle - $spine / 2}] [expr {$centre - $height / 2}] \
    [expr {$middle + $spine / 2}] [expr {$centre + $height / 2}]]] $patterns

# The other groups take one band of the array each, ordered from south to
# north along the sample history. A band holds two taps side by side and
# the side of the first tap alternates, so the history runs on unbroken.
set bands [expr {($tap_count - $first_group + 1) / 2}]
set pitch [expr {($strip_south - $array_south) / $bands}]
set side [expr {$middle - $spine / 2 - $array_west}]
for {set band 0} {$band < $bands} {incr band} {
    set y0 [expr {$array_south + $band * $pitch}]
    set lower [expr {$first_group + 2 * $band}]
    set upper [expr {$lower + 1}]
    set height [expr {[group_area [tap_patterns $lower $lower]] / $region_fill / $side}]
    set west_box [list $array_west $y0 [expr {$middle - $spine / 2}] [expr {$y0 + $height}]]
    set east_box [list [expr {$middle + $spine / 2}] $y0 $east [expr {$y0 + $height}]]
    if {$band % 2} {
        set boxes [list $east_box $west_box]
    } else {
        set boxes [list $west_box $east_box]
    }
    make_region tap$lower [list [lindex $boxes 0]] [tap_patterns $lower $lower]
    if {$upper < $tap_count} {
        make_region tap$upper [list [lindex $boxes 1]] [tap_patterns $upper $upper]
    }
}
