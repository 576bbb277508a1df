# the first flop of chain 7 moved onto the compute clock, so that chain
# mixes clocks
set net [[$block findBTerm {scan_in[7]}] getNet]
foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq $scan_data_pin} {
        set clock [[$iterm getInst] findITerm [lindex $clock_pins 0]]
        $clock disconnect
        $clock connect [[$block findBTerm clk] getNet]
    }
}
