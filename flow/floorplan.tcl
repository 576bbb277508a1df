source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/scan.tcl
source $flow_dir/reports.tcl

read_verilog $::env(NETLIST)
link_design teq
read_constraints

# outline
set width $die_width
set height $die_height
set margin_x [expr {round($core_margin / $site_width) * $site_width}]
set margin_y [expr {round($core_margin / $row_height) * $row_height}]
set die [list $notch_width 0 $width 0 $width $height 0 $height 0 $notch_height $notch_width $notch_height]
set core [list \
    [expr {$notch_width + $margin_x}] $margin_y \
    [expr {$width - $margin_x}] $margin_y \
    [expr {$width - $margin_x}] [expr {$height - $margin_y}] \
    $margin_x [expr {$height - $margin_y}] \
    $margin_x [expr {$notch_height + $margin_y}] \
    [expr {$notch_width + $margin_x}] [expr {$notch_height + $margin_y}]]
initialize_floorplan -site $site -die_area $die -core_area $core
if {[info exists tracks_script]} {
    source $tracks_script
} else {
    foreach {layer x_offset x_pitch y_offset y_pitch} $tracks {
        make_tracks $layer -x_offset $x_offset -x_pitch $x_pitch -y_offset $y_offset -y_pitch $y_pitch
    }
}

scan_swap

# pins
set block [ord::get_db_block]

proc track_near {layer axis value} {
    set grid [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer $layer]]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set target [expr {round($value * $dbu)}]
    set coordinates [expr {$axis eq "x" ? [$grid getGridX] : [$grid getGridY]}]
    set best [lindex $coordinates 0]
    foreach coordinate $coordinates {
        if {abs($coordinate - $target) < abs($best - $target)} { set best $coordinate }
    }
    return [expr {double($best) / $dbu}]
}

proc bus_pins {pattern} {
    set names {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[string match $pattern [$bterm getName]]} { lappend names [$bterm getName] }
    }
    return [lsort -dictionary $names]
}

# sample lane 0 and the valid on the notch's right edge, lane 1 on its top
# edge next to the corner
set right_pins [concat [bus_pins {rx_data\[[0-9]\]}] [bus_pins {rx_data\[1[01]\]}] rx_valid]
set top_pins {}
foreach name [bus_pins rx_data*] {
    if {$name ni $right_pins} { lappend top_pins $name }
}
set y [expr {$notch_height / 2 + [llength $right_pins] * $pin_pitch_horizontal / 2}]
foreach name $right_pins {
    set y_track [track_near $pin_layer_horizontal y $y]
    place_pin -pin_name $name -layer $pin_layer_horizontal \
        -location [list [expr {$notch_width + $pin_length / 2}] $y_track] \
        -pin_size [list $pin_length $pin_width_horizontal]
    set y [expr {$y - $pin_pitch_horizontal}]
}
set x [expr {$notch_width - 4 * $pin_pitch_vertical}]
foreach name $top_pins {
    set x_track [track_near $pin_layer_vertical x $x]
    place_pin -pin_name $name -layer $pin_layer_vertical \
        -location [list $x_track [expr {$notch_height + $pin_length / 2}]] \
        -pin_size [list $pin_width_vertical $pin_length]
    set x [expr {$x - $pin_pitch_vertical}]
}

# the reference leaves on the east edge on the same tracks as it enters on
# the west edge, so that abutted instances join pin to pin
set reference_in [concat [bus_pins ref_in_data*] ref_in_start]
set y [expr {($notch_height + $height) / 2 - [llength $reference_in] * $pin_pitch_horizontal / 2}]
foreach name $reference_in {
    set y_track [track_near $pin_layer_horizontal y $y]
    place_pin -pin_name $name -layer $pin_layer_horizontal -location [list 0 $y_track] -force_to_die_boundary
    regsub {^ref_in_} $name ref_out_ partner
    place_pin -pin_name $partner -layer $pin_layer_horizontal -location [list $width $y_track] -force_to_die_boundary
    set y [expr {$y + $pin_pitch_horizontal}]
}

# compute clock at the middle of the north edge, above the trunk
set x [expr {$width / 2}]
place_pin -pin_name clk -layer $pin_layer_vertical -location [list $x $height] -force_to_die_boundary
place_pin -pin_name rst_n -layer $pin_layer_vertical -location [list [expr {$x + 4 * $pin_pitch_vertical}] $height] -force_to_die_boundary

set fabric_end [expr {0.40 * $width}]
set scan_end [expr {0.48 * $width}]
set_io_pin_constraint -pin_names [concat [bus_pins ahb_*] hclk hresetn] -region top:[expr {2 * $margin_x}]-$fabric_end
set_io_pin_constraint -pin_names [bus_pins scan_*] -region top:$fabric_end-$scan_end
set_io_pin_constraint -pin_names [bus_pins fft_*] -region top:[expr {0.55 * $width}]-[expr {$width - 2 * $margin_x}]
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical \
    -min_distance [expr {$pin_pitch_vertical}] -corner_avoidance [expr {2 * $margin_x}]

# A speed grade takes every signal pin's shape from the LEF of the macro it
# replaces, since the pin placer's choice follows the netlist.
if {[info exists pin_reference]} {
    set block [ord::get_db_block]
    set tech [ord::get_db_tech]
    set dbu [$tech getDbUnitsPerMicron]
    set reference [open [file join [file dirname $flow_dir] $pin_reference]]
    set pin ""
    set moved 0
    foreach line [split [read $reference] "\n"] {
        set words [regexp -all -inline {\S+} $line]
        switch -- [lindex $words 0] {
            PIN { set pin [lindex $words 1] }
            USE { if {[lindex $words 1] ne "SIGNAL"} { set pin "" } }
            LAYER { set layer [$tech findLayer [lindex $words 1]] }
            RECT {
                if {$pin eq ""} continue
                set bterm [$block findBTerm $pin]
                if {$bterm eq "NULL"} { fail "pin $pin of $pin_reference is not a port" }
                foreach bpin [$bterm getBPins] { odb::dbBPin_destroy $bpin }
                set bpin [odb::dbBPin_create $bterm]
                lassign [lmap value [lrange $words 1 4] {expr {round($value * $dbu)}}] x1 y1 x2 y2
                odb::dbBox_create $bpin $layer $x1 $y1 $x2 $y2
                $bpin setPlacementStatus FIRM
                incr moved
                set pin ""
            }
        }
    }
    close $reference
    set ports [llength [lsearch -all -inline -not [lmap bterm [$block getBTerms] {$bterm getSigType}] {[PG]*}]]
    if {$moved != $ports} {
        fail "$moved pins placed from $pin_reference, $ports signal ports"
    }
    puts "pins: $moved placed as in $pin_reference"
}

# taps
if {$tap_cell ne ""} {
    tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell
}

source $flow_dir/pdn.tcl
source $flow_dir/regions.tcl

write_stage floorplan
