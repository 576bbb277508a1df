source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/scan.tcl
source $flow_dir/reports.tcl
load_stage place

# clock trees
set_wire_rc -clock -layer $clock_wire_layer
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
    -sink_clustering_size $clock_cluster_size -max_skew $clock_max_skew
set_propagated_clock [all_clocks]
adopt_new_cells
detailed_placement
scan_reorder

# port budgets count from the tree's mean arrival, so the constraints are
# read again once it stands
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
report_clock_skew -digits 3
report_clock_latency

# limits, then setup and hold
repair_limits placement
repair_timing -setup {*}$setup_repair_options
repair_hold $hold_margin
adopt_new_cells
detailed_placement
estimate_parasitics -placement
check_placement -verbose

# results
write_stage cts
report_stage cts
report_clock_skew -digits 3
report_clock_min_period
