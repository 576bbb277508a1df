# The file ends in the middle of its first output delay, as an interrupted
# copy leaves it, so the timer stops while reading it.
lassign $argv source target
set file [open $source]
set text [read $file]
close $file

set at [string first "\nset_output_delay " $text]
if {$at < 0} {
    error "no output delay in $source"
}

set file [open $target w]
puts -nonewline $file [string range $text 0 $at+40]
close $file
