# one flop of the first tap slice moved into the converter notch
foreach inst [$block getInsts] {
    if {[string match {u_core.gen_tap*} [$inst getName]] && [[$inst getMaster] isSequential]} {
        $inst setLocation [expr {round(2.0 * $dbu)}] [expr {round(2.0 * $dbu)}]
        break
    }
}
