proc check_constraints {} {
    if {[regexp -nocase {warning|error} $::constraint_log]} {
        fail "the constraints name objects that do not exist or do nothing"
    }
    with_output_to_variable text { check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks }
    if {[string trim $text] ne ""} {
        puts $text
        fail "check_setup found unconstrained or unclocked endpoints"
    }
}

proc check_supplies {} {
    set block [ord::get_db_block]
    set open 0
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
            set net [$iterm getNet]
            if {$net eq "NULL" || ![$net isSpecial]} {
                if {$open < 10} { puts "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected" }
                incr open
            }
        }
    }
    if {$open} { fail "$open supply pins are not connected" }
    foreach net {VDD VSS} {
        if {[catch {check_power_grid -net $net} message]} {
            fail "power grid of $net: $message"
        }
    }
}

proc cell_area {inst} {
    set master [$inst getMaster]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    return [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

proc is_fill {inst} {
    set type [[$inst getMaster] getType]
    return [expr {$type in {CORE_SPACER CORE_ANTENNACELL} || [string match *DECAP* [[$inst getMaster] getName]] || [string match *decap* [[$inst getMaster] getName]]}]
}

proc row_area {} {
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set area 0.0
    foreach row [[ord::get_db_block] getRows] {
        set box [$row getBBox]
        set area [expr {$area + double([$box getDX]) * [$box getDY] / $dbu / $dbu}]
    }
    return $area
}

proc report_utilization {} {
    set block [ord::get_db_block]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set cells 0
    set area 0.0
    set logic 0
    set other 0
    foreach {vt pattern} $::vt_patterns { set vt_count($vt) 0 }
    foreach inst [$block getInsts] {
        if {[is_fill $inst]} continue
        incr cells
        set area [expr {$area + [cell_area $inst]}]
        if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} continue
        incr logic
        set master [[$inst getMaster] getName]
        set matched 0
        foreach {vt pattern} $::vt_patterns {
            if {[string match $pattern $master]} {
                incr vt_count($vt)
                set matched 1
                break
            }
        }
        if {!$matched} { incr other }
    }
    set core [row_area]
    puts [format "utilization: %d cells, %.1f um2 in %.1f um2 of rows outside the notch, %.1f%%" $cells $area $core [expr {100 * $area / $core}]]

    # threshold shares of the cells without fill and taps
    if {[llength $::vt_patterns]} {
        set shares {}
        foreach {vt pattern} $::vt_patterns {
            lappend shares [format "%s %d (%.1f%%)" [string tolower $vt] $vt_count($vt) [expr {100.0 * $vt_count($vt) / $logic}]]
        }
        if {$other} { lappend shares [format "other %d (%.1f%%)" $other [expr {100.0 * $other / $logic}]] }
        puts "vt share: [join $shares {, }] of $logic cells"
    }

    foreach region [$block getRegions] {
        set box_area 0.0
        set inside 0.0
        set members 0
        foreach box [$region getBoundaries] {
            set box_area [expr {$box_area + double([$box getDX]) * [$box getDY] / $dbu / $dbu}]
        }
        foreach group [$region getGroups] {
            foreach inst [$group getInsts] {
                incr members
                set inside [expr {$inside + [cell_area $inst]}]
            }
        }
        set all 0.0
        foreach inst [$block getInsts] {
            if {[is_fill $inst]} continue
            set bbox [$inst getBBox]
            set x [expr {([$bbox xMin] + [$bbox xMax]) / 2}]
            set y [expr {([$bbox yMin] + [$bbox yMax]) / 2}]
            foreach box [$region getBoundaries] {
                if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
                    set all [expr {$all + [cell_area $inst]}]
                    break
                }
            }
        }
        puts [format "region %-12s %5d members %8.1f um2, all cells %8.1f um2 in %8.1f um2, %.1f%%" \
            [$region getName] $members $inside $all $box_area [expr {100 * $all / $box_area}]]
    }
}

# registers that end each pipeline stage
set stage_endpoints {
    MUL {u_core.gen_t*.u_t*.u_mul_lane*/D}
    SUM1 {u_core.u_sum.*_low*/D u_core.u_sum.gen_lane*/D}
    GMUL {u_core.gen_t*.u_t*.u_grad_lane*/D}
    ACC {u_core.gen_t*.u_t*.u_acc.total*/D}
}

proc report_stage {stage} {
    puts "timing at $stage, slow corner"
    report_worst_slack -max -digits 3
    report_tns -digits 3
    report_checks -path_delay max -group_path_count 5 -format end -corner slow
    report_checks -path_delay max -corner slow -fields {fanout capacitance slew} -digits 3
    foreach {label pattern} $::stage_endpoints {
        set pins [get_pins -quiet $pattern]
        if {[llength $pins] == 0} {
            puts "stage $label: no endpoint matches $pattern"
            continue
        }
        puts "stage $label"
        report_checks -path_delay max -corner slow -to $pins -format full -digits 3
    }
    report_utilization
    report_design_area
}
