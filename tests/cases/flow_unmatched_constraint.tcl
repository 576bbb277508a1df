# a further constraint file whose only line names a pin that does not exist
set ::env(SDC) [list {*}$::env(SDC) [file join [file dirname [info script]] flow_unmatched_constraint.sdc]]
read_constraints
