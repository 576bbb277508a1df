# speed grade 1.2 GHz: the layout settings of teq_asap7 on its outline and pins, with these changes
source [file join [file dirname [info script]] asap7.tcl]

# synthesis
# The three thresholds share their footprints, so speed from a lower
# threshold costs leakage and no area, which the fixed outline lacks. The
# leakier twins are therefore not priced up. Synthesis aims 15% past the
# period, because its estimate read 150 ps more than placement on the same
# netlists, and a netlist built for the period itself grew 50 um2 in logic
# that the rows outside the notch can't hold; the setup repairs of placement
# and the tree close the rest, mostly by threshold.
set synth_leak_price 0.0
set synth_aim 1.15

# floorplan
# every signal pin where teq_asap7 has it, so that the grade is a drop-in
set pin_reference views/teq_asap7.lef
