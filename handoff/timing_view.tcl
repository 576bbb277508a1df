source [file join [file dirname [info script]] setup.tcl]
set corner $::env(CORNER)

read_macro $corner
write_timing_model -library_name teq_${kit}_$corner -cell_name teq $::env(LIB)
