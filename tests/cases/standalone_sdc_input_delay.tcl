# The converter samples' late input delay is one compute period too large,
# as when a budget is counted from the wrong edge.
lassign $argv source target
set file [open $source]
set text [read $file]
close $file

if {![regexp -line {^create_clock -name clk -period (\S+) } $text -> period]} {
    error "no compute clock in $source"
}
set pattern {^(set_input_delay -clock clk -max )(\S+)( \[get_ports \{rx_valid rx_data\*\}\])$}
if {![regexp -line $pattern $text -> head delay tail]} {
    error "no late input delay of the converter samples in $source"
}
regsub -line $pattern $text "\\1[expr {$delay + $period}]\\3" text

set file [open $target w]
puts -nonewline $file $text
close $file
