set platform $::env(FLOW_HOME)/platforms/asap7

# libraries
set tech_lef $platform/lef/asap7_tech_1x_201209.lef
set cell_lefs {}
set cell_gds {}
foreach vt {R L SL} {
    lappend cell_lefs $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    lappend cell_gds $platform/gds/asap7sc7p5t_28_${vt}_220121a.gds
}
set lib_dir $platform/lib/NLDM
foreach {corner tag} {slow SS fast FF} {
    set libs($corner) {}
    foreach vt {RVT LVT SLVT} {
        lappend libs($corner) \
            $lib_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib \
            $lib_dir/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz \
            $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${tag}_nldm_211120.lib.gz \
            $lib_dir/asap7sc7p5t_AO_${vt}_${tag}_nldm_211120.lib.gz \
            $lib_dir/asap7sc7p5t_OA_${vt}_${tag}_nldm_211120.lib.gz
    }
}
set rc_script $platform/setRC.tcl
set rcx_rules $platform/rcx_patterns.rules
set klayout_tech $platform/KLayout/asap7.lyt
set klayout_props $platform/KLayout/asap7.lyp

# DFFHQx4 has no scan twin, and the x1p and xp cells crowd the pins
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* SDF* ICG*}
set buffer_cell BUFx2_ASAP7_75t_R
set vt_patterns {RVT *_ASAP7_75t_R LVT *_ASAP7_75t_L SLVT *_ASAP7_75t_SL}

# synthesis
# Every threshold is read with RVT first, and the leakier twins count 12%
# larger, so LVT and SLVT are taken only where a path needs them.
set synth_leak_price 0.12

# floorplan
set site asap7sc7p5t
set row_height 0.270
set site_width 0.054
# the routed cells (4,000 um2: 3,532 from synthesis, 8% more for scan flops
# and taps, 5% more for repair and the tree) fill 58% of the 6,893 um2 of
# rows outside the notch
set die_width 70.416
set die_height 105.84
set notch_width 17.604
set notch_height 21.06
set core_margin 0.54
set pin_layer_vertical M3
set pin_layer_horizontal M4
set pin_pitch_vertical 0.144
set pin_pitch_horizontal 0.192
set pin_width_vertical 0.018
set pin_width_horizontal 0.024
set pin_length 0.084
set tracks_script $platform/openRoad/make_tracks.tcl
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25

# placement
# slew and load limits keep a tenth in hand for the extracted wires
set slew_margin 10
set place_density 0.68
set place_repair_timing 1
set setup_repair_options {}

# clock tree
# the platform's clock wire of 51 ohm/um is three times that of M5, which
# carries the trunk
set clock_wire_layer M5
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL}
set clock_root_buffer BUFx12_ASAP7_75t_SL
set clock_cluster_size 24
set clock_max_skew 60
# Hold repair on estimates aims 2 ps above the hold uncertainty: 1 ps that
# internal paths need at the eco stage and 1 ps for the estimates, which
# sign-off's extraction read within 1 ps. The eco stage repairs the rest.
set hold_margin 2
# hold repair alone may use the kit's hold cells, the cheapest delay per area
set hold_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
set hold_buffer_cell HB1xp67_ASAP7_75t_R

# power grid
set rail_layers {M1 M2}
set rail_width 0.018
set strap_layers {M5 M6}
# straps every 5.4 um hold the static drop under 1% at 12 mW, where twice
# that pitch reached 2.1% at the notch's corner
set strap_width(M5) 0.120
set strap_spacing(M5) 0.072
set strap_pitch(M5) 5.4
set strap_offset(M5) 2.7
set strap_width(M6) 0.288
set strap_spacing(M6) 0.096
set strap_pitch(M6) 5.4
set strap_offset(M6) 2.7
set grid_connects {{M1 M2} {M2 M5} {M5 M6}}
set grid_pin_layer M6

# scan
set scan_map {
    DFFHQNx1_ASAP7_75t_R SDFHx1_ASAP7_75t_R
    DFFHQNx2_ASAP7_75t_R SDFHx2_ASAP7_75t_R
    DFFHQNx3_ASAP7_75t_R SDFHx3_ASAP7_75t_R
    DFFHQNx1_ASAP7_75t_L SDFHx1_ASAP7_75t_L
    DFFHQNx2_ASAP7_75t_L SDFHx2_ASAP7_75t_L
    DFFHQNx3_ASAP7_75t_L SDFHx3_ASAP7_75t_L
    DFFHQNx1_ASAP7_75t_SL SDFHx1_ASAP7_75t_SL
    DFFHQNx2_ASAP7_75t_SL SDFHx2_ASAP7_75t_SL
    DFFHQNx3_ASAP7_75t_SL SDFHx3_ASAP7_75t_SL
}
set scan_data_pin SI
set scan_enable_pin SE
set scan_out_pin QN
set clock_pins {CLK}
set clock_gate_out GCLK
# a change of clock leaf in a chain costs as much as a hop of 3 um, about
# a leaf cluster's width
set leaf_penalty 3

# routing
set routing_adjustments {M2-M6 0.25}
set signal_layers M2-M6
set clock_layers M4-M6
set top_layer M6
# each threshold flavour has its own implant and its own fill
set fill_cells {}
foreach vt {R L SL} {
    foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
        lappend fill_cells ${cell}_ASAP7_75t_$vt
    }
}

# eco
# Paths from the ports keep 20 ps of hold at the fast corner beyond the hold
# uncertainty. The chip balances each instance to the insertion delay of the
# views, which agree with the macro within 5%, 7 ps of the 135 ps at FF, so
# 20 ps covers that and keeps the port margins that the chip was given.
# Internal paths are launched and captured by the macro's own tree, which
# the chip moves as a whole, so they need only the hold uncertainty that the
# constraints apply, plus 1 ps for this stage's timing, which equals
# sign-off's within 0.1 ps. Each repair aims 2 ps higher for the wires that
# the router then changes, and a buffer that mends what it leaves goes only
# where setup has 0.1 ns to spare.
set eco_corner(slow) SS
set eco_corner(fast) FF
set eco_hold_target 20
set eco_hold_margin 22
set eco_internal_hold_target 1
set eco_internal_hold_margin 3
set eco_setup_floor 100

# picture
set picture_layers {^\S+\s+/\s+\S+\s+(M[1-6]|V[1-5]) drawing}
