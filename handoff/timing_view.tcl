source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] port_timing.tcl]
set corner $::env(CORNER)
set out $::env(OUT)

foreach lib [corner_libraries $corner] {
    read_liberty $lib
}
read_db $::env(DATABASE)
read_spef $::env(SPEF)

# The constraints are read as before the clock tree, so that the port
# delays name no register pin, and the clocks are then propagated.
set ::clock_tree_built 0
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]

# The view carries no derate and no uncertainty, since the chip applies
# its own to the model's arcs.
unset_timing_derate
unset_clock_uncertainty -setup -hold [all_clocks]

write_timing_model -library_name teq_${kit}_$corner -cell_name teq $out/teq_${kit}_$corner.lib
measure_ports $out/macro_$corner.tsv
