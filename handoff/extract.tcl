source [file join [file dirname [info script]] setup.tcl]

read_db $::env(DATABASE)
define_process_corner -ext_model_index 0 $rcx_rules
extract_parasitics -ext_model_file $rcx_rules
write_spef $::env(SPEF)
