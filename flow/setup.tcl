set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/$::env(KIT).tcl
set results $::env(RESULTS)
file mkdir $results
set_thread_count $::env(THREADS)

# libraries
read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
define_corners slow fast
foreach corner {slow fast} {
    foreach lib $libs($corner) {
        read_liberty -corner $corner $lib
    }
}

# stage databases and constraints
proc read_constraints {} {
    set ::constraint_log ""
    foreach sdc $::env(SDC) {
        with_output_to_variable text [list read_sdc $sdc]
        append ::constraint_log $text
    }
    puts -nonewline $::constraint_log
    source $::rc_script
    set_dont_use $::dont_use
}

# scan_en and scan_mode hold constants in the functional constraints but
# switch in test, so their trees are repaired without the constants. With
# no wires named, the parasitics that were read stay.
proc repair_limits {{wires ""}} {
    unset_case_analysis [get_ports {scan_en scan_mode}]
    repair_design -slew_margin $::slew_margin -cap_margin $::slew_margin
    read_constraints
    if {$wires ne ""} {
        estimate_parasitics -$wires
    }
}

# The kit's hold cells are kept from every other repair.
proc repair_hold {margin args} {
    if {[llength $::hold_cells]} {
        unset_dont_use $::hold_cells
    }
    repair_timing -hold -hold_margin $margin {*}$args
    if {[llength $::hold_cells]} {
        set_dont_use $::hold_cells
    }
}

proc load_stage {name} {
    read_db $::results/$name.odb
    read_constraints
}

proc write_stage {name} {
    write_db $::results/$name.odb
}

# buffers that repair and the tree put inside a region join its group, so
# that legalizing keeps them next to their loads
proc adopt_new_cells {} {
    set block [ord::get_db_block]
    set adopted 0
    foreach inst [$block getInsts] {
        if {[$inst getGroup] ne "NULL" || [$inst isFixed]} continue
        set bbox [$inst getBBox]
        set x [expr {([$bbox xMin] + [$bbox xMax]) / 2}]
        set y [expr {([$bbox yMin] + [$bbox yMax]) / 2}]
        foreach region [$block getRegions] {
            foreach box [$region getBoundaries] {
                if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
                    [lindex [$region getGroups] 0] addInst $inst
                    incr adopted
                    break
                }
            }
            if {[$inst getGroup] ne "NULL"} break
        }
    }
    puts "regions: $adopted new cells joined the group of the region they stand in"
}

# instance name without escapes, such as u_core.gen_tap[3].u_tap._120_
proc plain_name {inst} {
    return [string map {\\ {}} [$inst getName]]
}

proc fail {message} {
    puts "FAIL: $message"
    exit 1
}
