source [file join [file dirname [file dirname [info script]]] setup.tcl]
source $flow_dir/reports.tcl
set stage_endpoints {}
load_stage floorplan

# the reference joins the instances pin to pin at the seam
set seam_nets [get_nets -of_objects [get_pins u_east/ref_in_*]]
set_dont_touch $seam_nets

# a buffer at every port, those under case analysis too
buffer_ports -buffer_cell $port_buffer
foreach port {scan_en scan_mode} {
    insert_buffer -buffer_cell $port_buffer -net [get_name [get_nets -of_objects [get_ports $port]]] \
        -buffer_name ${port}_buffer -net_name ${port}_buffered
}

# placement
global_placement -density $place_density
estimate_parasitics -placement
repair_limits placement
detailed_placement
estimate_parasitics -placement

# checks
global_connect
check_placement -verbose
check_supplies
check_constraints

# results
write_stage place
write_def $results/place.def
write_verilog $results/place.v
report_stage place
