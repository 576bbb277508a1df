set root [file dirname [file dirname [file normalize [info script]]]]
set kit $::env(KIT)
source $root/flow/$kit.tcl
set_thread_count $::env(THREADS)

read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}

# Liberty of one corner
proc corner_libraries {corner} {
    global kit platform
    if {$kit eq "asap7"} {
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
