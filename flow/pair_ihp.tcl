# row of two abutted instances on IHP SG13G2: the kit's cells and settings, with the revision-1 macro
source [file join [file dirname [info script]] ihp.tcl]

set top teq_pair
set macro_master teq
set macro_lef views/r1/teq_ihp.lef
set macro_gds build/ihp/r1/layout/final.gds
set macro_libs(slow) views/r1/teq_ihp_slow_1p08V_125C.lib
set macro_libs(fast) views/r1/teq_ihp_fast_1p32V_m40C.lib

# floorplan
# The instances abut at their width. Each ring is the least that holds the
# port buffers, the clock buffers and the supply ring, in whole rows up and
# whole tracks across, so the instances' pins stay on the row's tracks.
set macro_width 898.56
set macro_height 1353.24
set ring_west 15.36
set ring_east 15.36
set ring_south 15.12
set ring_north 22.68
set origin_step_x 0.48
set origin_step_y 3.78
# the supply ring stands between the die edge and the rows
set core_inset 7.56
set port_buffer sg13g2_buf_4
set clock_buffer sg13g2_buf_16
# the clock buffers stand in the north ring, above the instances' clock pins
set clock_buffer_rise 7.56

# power grid
# The chip's straps over each instance (specification, Power grid of a row):
# TopMetal2 pairs every 169.155 um from the instance's origin, VDD at 42.29
# and VSS at 126.865, joined to the instance's TopMetal1 straps. They are
# also the row's own supply pins.
set row_strap_layer TopMetal2
set row_strap_axis y
set row_strap_width 10.0
set row_strap_pitch 169.155
set row_strap_vdd 42.29
set row_strap_vss 126.865
set row_top_layer TopMetal2
# The supply ring takes the two top metals within the 7.56 um between the
# rows and the die's edge. Its outer side stays clear of the west and east
# edge pins, which would block the via stacks from the rails.
set row_supply_ring_layers {TopMetal2 TopMetal1}
set row_supply_ring_width {2.0 2.0}
set row_supply_ring_spacing 2.0
set row_supply_ring_offset 0.5
set row_ring_strap_connect {}
# The chip's straps never cross the north ring's rails, so TopMetal1 straps
# across the ring's rows tie them to the ring's TopMetal2 side.
set row_ring_strap_layer TopMetal1
set row_ring_strap_width 2.0
set row_ring_strap_pitch 36.48
set macro_strap_layer TopMetal1
set macro_cut_pitch {}
set row_rail_cut_pitch {}

# routing
set signal_layers Metal2-TopMetal1
set clock_layers Metal2-TopMetal1
set top_layer TopMetal1

# the instances' own views, whose pins state their gate area for every
# layer (specification, Hand-off views), so that antenna repair also mends
# the Metal2 of the long wires into the notch pins
lappend cell_lefs $macro_lef
lappend libs(slow) $macro_libs(slow)
lappend libs(fast) $macro_libs(fast)
