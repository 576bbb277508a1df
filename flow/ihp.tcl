set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2

# libraries
set tech_lef $platform/lef/sg13g2_tech.lef
set cell_lefs [list $platform/lef/sg13g2_stdcell.lef]
set cell_gds [list $platform/gds/sg13g2_stdcell.gds]
set libs(slow) [list $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib]
set libs(fast) [list $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib]
set rc_script $platform/setRC.tcl
set rcx_rules $platform/rcx_patterns.rules
set klayout_tech $platform/sg13g2.lyt
set klayout_props $platform/sg13g2.lyp

set dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_sdf*}
set buffer_cell sg13g2_buf_2
set vt_patterns {}

# floorplan
set site CoreSite
set row_height 3.78
set site_width 0.48
# the routed cells (648,600 um2: 567,900 from synthesis, 14% more for scan,
# repair and the tree) fill 58% of the 1,120,700 um2 of rows outside the
# notch
set die_width 898.56
set die_height 1353.24
set notch_width 224.64
set notch_height 272.16
set core_margin 7.56
set pin_layer_vertical Metal2
set pin_layer_horizontal Metal3
set pin_pitch_vertical 1.92
set pin_pitch_horizontal 1.68
set pin_width_vertical 0.20
set pin_width_horizontal 0.20
set pin_length 0.96
# the kit's own tracks miss the cells' pin grid, so every routing layer
# gets the cells' pitches
set tracks {
    Metal1 0.0 0.48 0.0 0.42
    Metal2 0.0 0.48 0.0 0.42
    Metal3 0.0 0.48 0.0 0.42
    Metal4 0.0 0.48 0.0 0.42
    Metal5 0.0 0.48 0.0 0.42
    TopMetal1 1.64 2.28 1.64 2.28
}
set tap_cell ""
set tap_distance 0

# placement
# slew and load limits keep a tenth in hand for the extracted wires
set slew_margin 10
set place_density 0.66
set place_repair_timing 1
set setup_repair_options {}

# clock tree
# the kit's fanout limit of 8 holds on the clock pins too
set clock_wire_layer Metal4
set clock_buffers {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set clock_root_buffer sg13g2_buf_16
set clock_cluster_size 8
set clock_max_skew 0.35
# Hold repair on estimates aims 0.02 ns above the hold uncertainty, as the
# estimates read up to 17 ps more than sign-off's extraction. The eco stage
# repairs the rest.
set hold_margin 0.02
# the kit's delay cells serve every repair
set hold_cells {}
set hold_buffer_cell sg13g2_dlygate4sd1_1

# power grid
set rail_layers {Metal1}
set rail_width 0.44
set strap_layers {Metal5 TopMetal1}
# Metal5 runs along the rails, so each strap sits in the middle of a row,
# clear of the rails' via stacks up to TopMetal1
set strap_width(Metal5) 1.40
set strap_spacing(Metal5) 2.38
set strap_pitch(Metal5) 75.6
set strap_offset(Metal5) 20.79
set strap_width(TopMetal1) 4.0
set strap_spacing(TopMetal1) 4.0
set strap_pitch(TopMetal1) 72.96
set strap_offset(TopMetal1) 18.24
set grid_connects {{Metal1 TopMetal1} {Metal5 TopMetal1}}
set grid_pin_layer TopMetal1

# scan
set scan_map {
    sg13g2_dfrbp_1 sg13g2_sdfrbp_1
    sg13g2_dfrbp_2 sg13g2_sdfrbp_2
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}
set scan_data_pin SCD
set scan_enable_pin SCE
set scan_out_pin Q
set clock_pins {CLK}
set clock_gate_out GCLK
# a change of clock leaf in a chain costs as much as a hop of 40 um, about
# a leaf cluster's width
set leaf_penalty 40

# routing
# Metal2 gives up most of its tracks to the cells' pins
set routing_adjustments {Metal2 0.65 Metal3 0.5 Metal4-Metal5 0.15}
set signal_layers Metal2-Metal5
set clock_layers Metal2-Metal5
set top_layer Metal5
set fill_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8}
# The kit has antenna rules: a diode goes beside each input pin (the route
# stage), within 30 um of it, about six rows beyond the core's margin.
set antenna_diode sg13g2_antennanp
set diode_max_shift 30

# eco
# Paths from the ports keep 0.1 ns of hold at the fast corner beyond the
# hold uncertainty. The chip balances each instance to the insertion delay
# of the views, which agree with the macro within 5%, 36 ps of the 0.71 ns
# at the fast corner, so 0.1 ns covers that and keeps the port margins that
# the chip was given. Internal paths are launched and captured by the
# macro's own tree, which the chip moves as a whole, so they need only the
# hold uncertainty that the constraints apply, plus 1 ps for this stage's
# timing, which equals sign-off's within 0.1 ps. Each repair aims 10 ps
# higher for the wires that the router then changes, and a buffer that
# mends what it leaves goes only where setup has 0.6 ns to spare.
set eco_corner(slow) slow_1p08V_125C
set eco_corner(fast) fast_1p32V_m40C
set eco_hold_target 0.1
set eco_hold_margin 0.11
set eco_internal_hold_target 0.001
set eco_internal_hold_margin 0.011
set eco_setup_floor 0.6

# picture
set picture_layers {^(Metal[1-5]|Via[1-4]|TopMetal1|TopVia1)\.drawing}
