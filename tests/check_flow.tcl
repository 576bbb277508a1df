source [file join [file dirname [file dirname [file normalize [info script]]]] flow setup.tcl]
source $flow_dir/reports.tcl

# the placed design, judged by the checks that end the placement stage
load_stage place
if {[info exists ::env(CASE)] && $::env(CASE) ne ""} {
    source $::env(CASE)
}

# timing brought up to date first, as in the stage, so that the libraries'
# warnings on linking stay out of check_setup's report
estimate_parasitics -placement
report_worst_slack -max -digits 3

if {[catch {check_placement -verbose} message]} {
    fail "the placement is not legal: $message"
}
check_supplies
check_constraints
puts "check_flow: PASS, legal placement, connected supplies, every constraint applied and every endpoint constrained"
