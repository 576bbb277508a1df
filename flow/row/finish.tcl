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
