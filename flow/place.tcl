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

# Timing-driven placement buffers and sizes on the estimates of a half-spread
# placement. Its changes are dropped, since the repairs that follow add
# those the final placement needs, and kept they cost 44 um2 on ASAP7.
global_placement -timing_driven -incremental -density $place_density -keep_resize_below_overflow 0

# design repair
estimate_parasitics -placement
repair_limits placement
adopt_new_cells
detailed_placement
optimize_mirroring
estimate_parasitics -placement

# setup repair
if {$place_repair_timing} {
    repair_timing -setup -skip_last_gasp {*}$setup_repair_options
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
