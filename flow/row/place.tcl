source [file join [file dirname [file dirname [info script]]] setup.tcl]
source $flow_dir/reports.tcl
set stage_endpoints {}
load_stage floorplan

# the reference joins the instances pin to pin at the seam
set seam_nets [get_nets -of_objects [get_pins u_east/ref_in_*]]
set_dont_touch $seam_nets

# a buffer at every port, those under case analysis too
buffer_ports -buffer_cell $port_buffer
foreach port {scan_en scan_mode} {
    insert_buffer -buffer_cell $port_buffer -net [get_name [get_nets -of_objects [get_ports $port]]] \
        -buffer_name ${port}_buffer -net_name ${port}_buffered
}

# Each port buffer goes beside its port. The ring is a thin frame around
# the instances, in which a global placement spreads a few hundred cells far
# from their ports.
set block [ord::get_db_block]
set core [$block getCoreArea]
set placed 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst isFixed]} continue
    set port ""
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [llength [$net getBTerms]]} {
            set port [lindex [$net getBTerms] 0]
        }
    }
    if {$port eq ""} continue
    set box [$port getBBox]
    set x [expr {max([$core xMin], min([$core xMax] - [[$inst getMaster] getWidth], ([$box xMin] + [$box xMax]) / 2))}]
    set y [expr {max([$core yMin], min([$core yMax] - [[$inst getMaster] getHeight], ([$box yMin] + [$box yMax]) / 2))}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr placed
}
puts "row: $placed port buffers placed beside their ports"
detailed_placement
estimate_parasitics -placement
repair_limits placement
detailed_placement
estimate_parasitics -placement

# checks
global_connect
check_placement -verbose
check_supplies
# The flow times the functional mode, in which the views carry no arc at the
# instances' rst_n pins: each instance synchronizes its reset inside, and
# rst_n's arcs to clk belong to the shift mode (scan_mode at 1, the bypass),
# which sign-off times with the views. So the timer lists those two pins as
# unconstrained endpoints here. Anything else fails.
if {[regexp -nocase {warning|error} $::constraint_log]} {
    fail "the constraints name objects that do not exist or do nothing"
}
with_output_to_variable text { check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks }
set unexpected [lsearch -all -inline -not -regexp [split $text "\n"] {^\s*$|^Warning: There are 2 unconstrained endpoints\.$|^\s+u_(west|east)/rst_n$}]
if {[llength $unexpected]} {
    puts $text
    fail "check_setup found unconstrained or unclocked endpoints"
}

# results
write_stage place
write_def $results/place.def
write_verilog $results/place.v
report_stage place
