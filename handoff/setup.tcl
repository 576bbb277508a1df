set root [file dirname [file dirname [file normalize [info script]]]]
set kit $::env(KIT)
source $root/flow/$kit.tcl
set_thread_count $::env(THREADS)

read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}

# Settings that the make include gives a timer whose defaults differ from
# the sign-off timer's.
if {[info exists ::env(TIMER_SETUP)]} {
    eval $::env(TIMER_SETUP)
}

# Liberty of one corner
proc corner_libraries {corner} {
    global kit platform
    if {[string match asap7* $kit]} {
        set files {}
        foreach vt {RVT LVT SLVT} {
            lappend files \
                $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib \
                $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
                $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz \
                $platform/lib/NLDM/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz \
                $platform/lib/NLDM/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
        }
        return $files
    }
    return [list $platform/lib/sg13g2_stdcell_${corner}.lib]
}

# Wire capacitance of one corner against the extraction rules. IHP's rules
# are nominal, and the kit's maximum and minimum rule sets hold 11.5% more
# and 11.4% less capacitance on this layout, which the slow and the fast
# corner take. ASAP7 has one set for every corner.
proc corner_capacitance {corner} {
    global kit
    if {$kit ne "ihp"} {
        return 1.0
    }
    return [dict get {slow_1p08V_125C 1.115 typ_1p20V_25C 1.0 fast_1p32V_m40C 0.886} $corner]
}

# The routed macro at one corner, constrained as before the clock tree so
# that no port delay names a register pin, with the tree then propagated.
# Derates and uncertainty are left to the chip, which applies its own to
# the model's arcs.
proc read_macro {corner} {
    foreach lib [corner_libraries $corner] {
        read_liberty $lib
    }
    if {[info exists ::env(DATABASE)]} {
        read_db $::env(DATABASE)
    } else {
        read_def $::env(DEF)
    }
    read_spef $::env(SPEF)
    set ::clock_tree_built 0
    read_sdc $::env(VIEW_SDC)
    set_propagated_clock [all_clocks]
    unset_timing_derate
    unset_clock_uncertainty -setup -hold [all_clocks]
}
