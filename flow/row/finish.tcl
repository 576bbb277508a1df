source [file join [file dirname [file dirname [info script]]] setup.tcl]
source $flow_dir/reports.tcl
set stage_endpoints {}
set ::clock_tree_built 1
load_stage route
set_propagated_clock [all_clocks]

# fill
filler_placement $fill_cells
global_connect
check_placement -verbose
check_supplies

# Each seam net is stated as one wire that lies on its two pins' own
# shapes, from the west pin's outer end to the east pin's, at the pins'
# width on their layer. The row adds no metal, since the wire covers only
# what the pins already draw, but extraction then gives the net the
# parasitics of that metal, where a net without a wire gets none and counts
# as unrouted (specification, Row of two abutted instances).
set block [ord::get_db_block]
set bridges 0
foreach iterm [[$block findInst u_east] getITerms] {
    if {![string match ref_in_* [[$iterm getMTerm] getName]]} continue
    set net [$iterm getNet]
    if {[$net getWire] ne "NULL" || [llength [$net getITerms]] != 2 || [llength [$net getBTerms]] != 0} {
        error "row: seam net [$net getName] is not two pins alone"
    }
    set shapes {}
    foreach pin [$net getITerms] {
        set transform [[$pin getInst] getTransform]
        foreach mpin [[$pin getMTerm] getMPins] {
            foreach box [$mpin getGeometry] {
                set rect [$box getBox]
                $transform apply $rect
                lappend shapes [list [[$box getTechLayer] getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
            }
        }
    }
    lassign [lindex $shapes 0] layer_name - y1 - y2
    lassign [lindex $shapes 1] other_layer
    set x1 [tcl::mathfunc::min {*}[lmap shape $shapes {lindex $shape 1}]]
    set x2 [tcl::mathfunc::max {*}[lmap shape $shapes {lindex $shape 3}]]
    set layer [[ord::get_db_tech] findLayer $layer_name]
    set width [expr {$y2 - $y1}]
    if {[llength $shapes] != 2 || $other_layer ne $layer_name
        || [lindex $shapes 1 2] != $y1 || [lindex $shapes 1 4] != $y2
        || [lindex $shapes 0 1] != [lindex $shapes 1 3] && [lindex $shapes 0 3] != [lindex $shapes 1 1]
        || $width != [$layer getWidth] || $x2 - $x1 < $width} {
        error "row: the pins of seam net [$net getName] are not two abutting shapes of the layer's width: $shapes"
    }
    set encoder [odb::dbWireEncoder]
    $encoder begin [odb::dbWire_create $net]
    $encoder newPath $layer ROUTED
    $encoder addPoint [expr {$x1 + $width / 2}] [expr {($y1 + $y2) / 2}]
    $encoder addPoint [expr {$x2 - $width / 2}] [expr {($y1 + $y2) / 2}]
    $encoder end
    incr bridges
}
if {$bridges != 21} {
    error "row: $bridges seam nets found, not 21"
}
puts "row: $bridges seam nets stated as wires on their pins' own shapes"

# results
write_stage finish
write_def $results/final.def
write_verilog $results/final.v
write_verilog -include_pwr_gnd -remove_cells $fill_cells $results/final_pg.v

# views for the GDS merge and the picture, the instances' own included
set views [open $results/views.txt w]
puts $views "tech $klayout_tech"
puts $views "props $klayout_props"
puts $views "show $picture_layers"
foreach lef [concat [list $tech_lef] $cell_lefs] {
    puts $views "lef [file normalize $lef]"
}
foreach gds [concat $cell_gds [list $macro_gds]] {
    puts $views "gds [file normalize $gds]"
}
close $views

estimate_parasitics -global_routing
report_stage finish
report_clock_latency
