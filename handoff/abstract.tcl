source [file join [file dirname [info script]] setup.tcl]

read_db $::env(DATABASE)
write_abstract_lef $::env(LEF)
