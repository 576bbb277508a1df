source [file join [file dirname [info script]] setup.tcl]
set corner $::env(CORNER)

foreach lib [corner_libraries $corner] {
    read_liberty $lib
}

# the instances are read as their abstracts, and only the row's own wires
# are extracted
read_lef $::env(MACRO_LEF)
read_def $::env(DEF)

if {[string match asap7* $kit]} {
    source $rc_script
}

define_process_corner -ext_model_index 0 $rcx_rules
extract_parasitics -ext_model_file $rcx_rules
set scale [corner_capacitance $corner]
if {$scale != 1.0} {
    adjust_rc -cc_factor $scale -gndc_factor $scale
}
write_spef $::env(SPEF)
