# one tap slice flop moved onto its neighbour in the same row
set block [ord::get_db_block]
set moved ""
set previous ""
foreach inst [$block getInsts] {
    if {![string match {*gen_tap*} [$inst getName]] || ![[$inst getMaster] isSequential]} continue
    if {$previous ne ""} {
        $inst setLocation {*}[$previous getLocation]
        $inst setOrient [$previous getOrient]
        set moved [$inst getName]
        break
    }
    set previous $inst
}
if {$moved eq ""} { error "no pair of tap slice flops found" }
