source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/scan.tcl
source $flow_dir/reports.tcl
load_stage floorplan

# The chains are cut by location, so a first placement comes before them.
global_placement -density $place_density
scan_stitch

global_placement -timing_driven -incremental -density $place_density
# scan_en is held at 0 in the functional constraints, and its net would
# keep all its loads unless the repair is told to buffer it.
estimate_parasitics -placement
repair_design -case_ports
adopt_new_cells
detailed_placement
optimize_mirroring
estimate_parasitics -placement

if {$place_repair_timing} {
    repair_timing -setup -skip_last_gasp
    adopt_new_cells
    detailed_placement
    estimate_parasitics -placement
}

check_placement -verbose
check_supplies
check_constraints

write_stage place
write_def $results/place.def
write_verilog $results/place.v
report_stage place
