source [file join [file dirname [info script]] setup.tcl]
set corner $::env(CORNER)

foreach lib [corner_libraries $corner] {
    read_liberty $lib
}
read_def $::env(DEF)

# The ASAP7 technology LEF gives the cuts no resistance, so the platform's
# RC script sets it. IHP's LEF has its own, ten times the script's figures.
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
