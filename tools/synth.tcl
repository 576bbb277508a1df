lassign $argv KIT out
set sources [lrange $argv 2 end]
set_thread_count 4

# slow-corner libraries and the kit's cell lef
foreach lib $::env(SYNTH_LIBERTY) {
    read_liberty $lib
}
foreach lef $::env(SYNTH_LEF) {
    read_lef $lef
}

if {[string match asap7* $KIT]} {
    source flow/$KIT.tcl

    # DFFHQx4, DFFLQx4 and the set/reset flop have no scan twin; the reset synchronizer instantiates its own.
    # Scan flops and clock gates come only from the layout flow and the kit-cell wrappers. The x1p and xp
    # sizes are left out as in the platform, because their pins crowd the M1 and M2 tracks.
    set_dont_use {DFFHQx4_* DFFLQx4_* DFFLQN* DFFASRHQNx1_* DHLx* DLLx* SDF* ICG* *x1p*_ASAP7* *xp*_ASAP7*}

    # every vt flavour is read with rvt first; the settings price the leakier twins and may aim past the period
    set figures [list leak_price $synth_leak_price]
    if {[info exists synth_aim]} {
        lappend figures aim $synth_aim
    }
    set_layout_estimate -figures $figures
} else {
    # latches, scan flops, clock gates, delay and three-state cells are left out
    set_dont_use {sg13g2_dl* sg13g2_sdf* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_ebufn* sg13g2_einvn* sg13g2_antennanp sg13g2_fill* sg13g2_decap*}
}

# registers stay as written, so that every register of the rtl has its own flop under its own name
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs {rst_n hresetn}

# the floorplan guides these modules by instance path, so their logic cells keep it in their names
set_keep_hierarchy {teq_core teq_regs teq_train teq_input teq_refpath teq_tap_slice teq_tgt_slice teq_sum teq_output}

read_rtl -top teq {*}$sources
read_sdc -read_dir /opt/signoff constraints/teq_func.sdc

synthesize -stages $out/stages

report_results > $out/results.txt
report_estimate > $out/estimate.txt
report_cell_usage > $out/cells.txt
write_register_record $out/registers.tsv
write_netlist -flat -paths $out/teq.v
