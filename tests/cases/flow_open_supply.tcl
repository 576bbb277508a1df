# the power pin of one tap slice flop disconnected
set block [ord::get_db_block]
set opened ""
foreach inst [$block getInsts] {
    if {![string match {*gen_tap*} [$inst getName]] || ![[$inst getMaster] isSequential]} continue
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] eq "POWER"} {
            $iterm disconnect
            set opened [$inst getName]
            break
        }
    }
    if {$opened ne ""} break
}
if {$opened eq ""} { error "no tap slice flop with a power pin found" }
