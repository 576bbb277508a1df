# speed grade 1.2 GHz: the figures of teq_asap7 with the faster compute clock
source [file join [file dirname [info script]] asap7.tcl]

set clk_period 833.4
set clk_setup_uncertainty 25
