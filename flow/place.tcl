source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/scan.tcl
source $flow_dir/reports.tcl
load_stage floorplan

# first placement, for the chains' order
global_placement -density $place_density
scan_stitch

# a buffer at every port, those under case analysis too
buffer_ports
foreach port {scan_en scan_mode} {
    insert_buffer -buffer_cell $buffer_cell -net [get_name [get_nets -of_objects [get_ports $port]]] \
        -buffer_name ${port}_buffer -net_name ${port}_buffered
}

# timing-driven placement
global_placement -timing_driven -incremental -density $place_density

# design repair
estimate_parasitics -placement
repair_limits placement
adopt_new_cells
detailed_placement
optimize_mirroring
estimate_parasitics -placement

# setup repair
if {$place_repair_timing} {
    repair_timing -setup -skip_last_gasp
    adopt_new_cells
    detailed_placement
    estimate_parasitics -placement
}

# checks
check_placement -verbose
check_supplies
check_constraints

# results
write_stage place
write_def $results/place.def
write_verilog $results/place.v
report_stage place
