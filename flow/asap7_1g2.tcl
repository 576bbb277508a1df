# speed grade 1.2 GHz: the layout settings of teq_asap7 on its outline and pins, with these changes
source [file join [file dirname [info script]] asap7.tcl]
