# the first flop of chain 7 moved onto the compute clock, so that chain
# mixes clocks; the scan input reaches that flop through its port buffer
set net [[$block findBTerm {scan_in[7]}] getNet]
set first ""
while {$first eq ""} {
    set next ""
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        if {[[$iterm getMTerm] getName] eq $scan_data_pin} {
            set first [$iterm getInst]
            break
        }
        foreach output [[$iterm getInst] getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { set next [$output getNet] }
        }
    }
    if {$first eq "" && $next eq ""} { error "no scan flop behind scan_in\[7\]" }
    if {$first eq ""} { set net $next }
}
set clock [$first findITerm [lindex $clock_pins 0]]
$clock disconnect
$clock connect [[$block findBTerm clk] getNet]
