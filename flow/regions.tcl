set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# a region closes its boxes to every cell outside its group, so each box is
# sized from its group's cell area at this fill, and the rows left over
# take the control logic, the glue and the buffers of repair and the tree
set region_fill 0.62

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
        set box [list [snap_x $x0] [snap_y $y0] [snap_x $x1] [snap_y $y1]]
        odb::dbBox_create $region {*}[lmap value $box { expr {round($value * $dbu)} }]
        puts [format "region %-10s %5d instances in %s" $name [llength $insts] $box]
    }
    set group [odb::dbGroup_create $region $name]
    foreach inst $insts {
        $group addInst $inst
    }
}

proc tap_pattern {tap} {
    return "u_core\[./\]gen_tap\\\[$tap\\\]\[./\]*"
}

set tap_count 0
foreach inst [$block getInsts] {
    if {[regexp {^u_core[./]gen_tap\[([0-9]+)\]} [plain_name $inst] -> index]} {
        set tap_count [expr {max($tap_count, $index + 1)}]
    }
}
if {$tap_count < 4} { fail "regions: found $tap_count tap slices" }
set tap_area [group_area [list [tap_pattern 0]]]

# the guides need every cell of a slice named by its path, not only its
# registers
set logic 0
foreach inst [matching_insts [list [tap_pattern 0]]] {
    if {![[$inst getMaster] isSequential]} { incr logic }
}
if {$logic == 0} { fail "regions: no logic cell of tap 0 carries its module's path in its name" }

set west $margin_x
set east [expr {$die_width - $margin_x}]
set south $margin_y
set north [expr {$die_height - $margin_y}]
set array_south [expr {$notch_height + $margin_y}]

# north strip: the fabric interface and the channel in the west half, the
# output rounding and the fft register in the east half
set half [expr {$die_width / 2}]
set fabric {u_ahb[./]* u_link[./]*}
set output {u_core[./]u_out[./]*}
set depth [expr {max([group_area $fabric], [group_area $output]) / $region_fill / ($half - $west)}]
set array_north [snap_y [expr {$north - $depth}]]
make_region fabric [list [list $west $array_north $half $north]] $fabric
make_region output [list [list $half $array_north $east $north]] $output

# reference column above the notch, at least as wide as the notch, with
# the reference register, the delay line and the target slices
set reference {u_core[./]u_ref[./]* u_core[./]gen_tgt[[]*}
set height [expr {$array_north - $array_south}]
set array_west [snap_x [expr {max($notch_width + $margin_x, $west + [group_area $reference] / $region_fill / $height)}]]
make_region reference [list [list $west $array_south $array_west $array_north]] $reference

# input strip right of the notch, with the input registers, the history
# head and as many of the first taps as it holds
set input {u_core[./]u_input[./]*}
set strip_west [expr {$notch_width + $margin_x}]
set strip_height [expr {$notch_height - $south}]
set area [group_area $input]
set first 0
while {$first < $tap_count && ($area + $tap_area) / $region_fill / $strip_height <= $east - $strip_west} {
    set area [expr {$area + $tap_area}]
    lappend input [tap_pattern $first]
    incr first
}
make_region input [list [list $strip_west $south [expr {$strip_west + $area / $region_fill / $strip_height}] $notch_height]] $input

# The spine parts the two columns of slices. The sum tree and the error
# node take its middle in two halves about the array's centre, where the
# training clock gate ends the clock trunk, and the training control, the
# register file and the glue take the rest.
set sum {u_core[./]u_sum[./]*}
set free [expr {[group_area {u_core[./]u_train[./]* u_core[./]u_regs[./]*}] + [group_area $sum]}]
set spine [expr {$free / $region_fill / $height}]
set middle [expr {($array_west + $east) / 2}]
set centre [expr {($array_south + $array_north) / 2}]
set sum_height [expr {[group_area $sum] / $region_fill / $spine / 2}]
set gap [expr {2 * $row_height}]
set centre [snap_y $centre]
make_region sum [list \
    [list [expr {$middle - $spine / 2}] [expr {$centre - $gap / 2 - $sum_height}] [expr {$middle + $spine / 2}] [expr {$centre - $gap / 2}]] \
    [list [expr {$middle - $spine / 2}] [expr {$centre + $gap / 2}] [expr {$middle + $spine / 2}] [expr {$centre + $gap / 2 + $sum_height}]]] $sum

# the other taps follow the sample history in bands from south to north,
# one on each side of the spine, and the side of the first tap alternates,
# so the history runs on unbroken
set side [expr {$middle - $spine / 2 - $array_west}]
set band_height [expr {$tap_area / $region_fill / $side}]
set bands [expr {($tap_count - $first + 1) / 2}]
set pitch [expr {$height / $bands}]
if {$band_height > $pitch} { fail "regions: bands of [format %.1f $band_height] um do not fit in [format %.1f $height] um" }
for {set band 0} {$band < $bands} {incr band} {
    set y0 [expr {$array_south + $band * $pitch + ($pitch - $band_height) / 2}]
    set y1 [expr {$y0 + $band_height}]
    set west_box [list $array_west $y0 [expr {$middle - $spine / 2}] $y1]
    set east_box [list [expr {$middle + $spine / 2}] $y0 $east $y1]
    set boxes [expr {$band % 2 ? [list $east_box $west_box] : [list $west_box $east_box]}]
    foreach tap [list [expr {$first + 2 * $band}] [expr {$first + 2 * $band + 1}]] box $boxes {
        if {$tap < $tap_count} { make_region tap$tap [list $box] [list [tap_pattern $tap]] }
    }
}

# training clock gate
# The gate is the first cell under u_cg that is sequential or has a
# GCLK pin.
proc is_clock_gate {inst} {
    set master [$inst getMaster]
    if {[$master isSequential]} {
        return 1
    }
    foreach term [$master getMTerms] {
        if {[string match *GCLK* [$term getName]]} {
            return 1
        }
    }
    return 0
}
set gate ""
foreach inst [matching_insts {u_core[./]u_cg[./]*}] {
    if {[is_clock_gate $inst]} {
        set gate $inst
        break
    }
}
if {$gate eq ""} { fail "regions: the training clock gate is missing" }
set x [expr {round([snap_x $middle] * $dbu)}]
set y [expr {round(($centre - $gap / 2) * $dbu)}]
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] == $y && [$box xMin] <= $x && [$box xMax] > $x} { $gate setOrient [$row getOrient] }
}
$gate setLocation $x $y
$gate setPlacementStatus FIRM
puts "clock gate [plain_name $gate] at [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]"
