# The converter samples name a port that the macro does not have.
lassign $argv source target
set file [open $source]
set text [read $file]
close $file

set count [regsub -all {\[get_ports \{rx_valid rx_data\*\}\]} $text {[get_ports {rx_ready rx_data*}]} text]
if {$count == 0} {
    error "no converter sample ports in $source"
}

set file [open $target w]
puts -nonewline $file $text
close $file
