# row of two abutted instances on ASAP7: the kit's cells and settings, with the revision-1 macro
source [file join [file dirname [info script]] asap7.tcl]

set top teq_pair
set macro_master teq
set macro_lef views/r1/teq_asap7.lef
set macro_gds build/asap7/r1/layout/final.gds
set macro_libs(slow) views/r1/teq_asap7_SS.lib
set macro_libs(fast) views/r1/teq_asap7_FF.lib

# floorplan
# The instances abut at their width. Each ring is the least that holds the
# port buffers, the clock buffers, taps and the supply ring, rounded so that
# the instances' origins keep the pitch of every track (0.432 um across,
# 2.16 um up), so their pins stay on the row's tracks.
set macro_width 70.416
set macro_height 105.84
set ring_west 3.024
set ring_east 3.024
set ring_south 4.32
set ring_north 6.48
set origin_step_x 0.432
set origin_step_y 2.16
# the supply ring stands between the die edge and the rows
set core_inset 1.35
set port_buffer BUFx4_ASAP7_75t_R
set clock_buffer BUFx12_ASAP7_75t_SL
# the clock buffers stand in the north ring, above the instances' clock pins
set clock_buffer_rise 2.16

# power grid
# The chip's straps over each instance (specification, Power grid of a row):
# M7 pairs every 17.604 um from the instance's origin, VDD at 4.401 and VSS
# at 13.203, joined to the instance's M6 straps. M8 carries the row's own
# supply pins across them.
set row_strap_layer M7
set row_strap_axis x
set row_strap_width 0.544
set row_strap_pitch 17.604
set row_strap_vdd 4.401
set row_strap_vss 13.203
set row_top_layer M8
set row_top_width 1.6
# The M8 straps stand in pairs at the least spacing of wide M8, the first
# over the south ring and the last over the north ring, so the ring's rails
# are fed from straight above. At an even spacing VDD's lowest strap lay
# 15 um above the ring.
set row_top_pitch 21.84
set row_top_spacing 1.0
set row_top_offset 0.8
set row_top_starts_with POWER
set row_supply_ring_layers {M6 M5}
set row_supply_ring_width {0.288 0.312}
set row_supply_ring_spacing 0.384
set row_supply_ring_offset 0.192
set row_ring_strap_connect {}
# M5 pairs midway between the chip's straps feed the ring's 18 nm rails,
# along which the port buffers below each notch drew 3 mV from the nearest
# M7 strap. The instances' obstructions cut them.
set row_ring_strap {M5 0.312 8.802 0.688 8.302}
# their stacks to M8 keep each M6 pad within 0.64 um and the V6 cuts 45 nm apart
set row_ring_strap_via {-cut_pitch {0.078 0.078} -max_rows 6}
set macro_strap_layer M6
set macro_cut_pitch {0.34 0.08}
# the stacks from the rails to M7 keep their V6 cuts 45 nm apart
set row_rail_cut_pitch {0.078 0.078}

# routing
set signal_layers M2-M7
set clock_layers M4-M7
set top_layer M7
set routing_adjustments {M2-M7 0.25}

# the instances' own views
lappend cell_lefs $macro_lef
lappend libs(slow) $macro_libs(slow)
lappend libs(fast) $macro_libs(fast)
