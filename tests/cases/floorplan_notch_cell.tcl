# one scan flop of the first tap slice moved into the converter notch
set moved ""
foreach inst [$block getInsts] {
    if {[string match {*gen_tap*} [$inst getName]] && [[$inst getMaster] getName] in [dict values $scan_map]} {
        $inst setLocation [expr {round(2.0 * $dbu)}] [expr {round(2.0 * $dbu)}]
        set moved $inst
        break
    }
}
if {$moved eq ""} { error "no tap slice flop found to move" }
