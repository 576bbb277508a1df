# ref_out_data[3] one pin pitch above its partner on the west edge
set box [lindex [[lindex [[$block findBTerm {ref_out_data[3]}] getBPins] 0] getBoxes] 0]
set step [expr {round($pin_pitch_horizontal * $dbu)}]
set bpin [lindex [[$block findBTerm {ref_out_data[3]}] getBPins] 0]
set layer [$box getTechLayer]
set x0 [$box xMin]
set y0 [$box yMin]
set x1 [$box xMax]
set y1 [$box yMax]
odb::dbBox_destroy $box
odb::dbBox_create $bpin $layer $x0 [expr {$y0 + $step}] $x1 [expr {$y1 + $step}]
