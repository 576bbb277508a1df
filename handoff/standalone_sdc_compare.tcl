# Each pair of logs times one mode and corner, first with the committed
# constraints and then with the standalone file.
set tolerance 0.02

proc result {log} {
    if {![file readable $log]} {
        return {}
    }
    set file [open $log]
    set text [read $file]
    close $file
    if {![regexp -line {^standalone_sdc_check: result (\S+) (\S+) (\S+) period (\S+) setup (\S+) hold (\S+) input_hold (\S+) output_hold (\S+) unit (\S+)$} \
            $text -> kind mode corner period setup hold input_hold output_hold unit]} {
        return {}
    }
    set warnings {}
    if {[regexp {(?:^|\n)standalone_sdc_check: reading [^\n]*\n(.*?)standalone_sdc_check: read\n} $text -> reading]} {
        foreach line [split $reading \n] {
            if {[regexp -nocase {warning|error} $line]} {
                lappend warnings $line
            }
        }
    } else {
        lappend warnings "no record of the constraints being read"
    }
    dict create kind $kind mode $mode corner $corner period $period setup $setup hold $hold \
        input_hold $input_hold output_hold $output_hold unit $unit warnings $warnings
}

set failed 0
puts [join {mode corner period setup_committed setup_standalone hold_committed hold_standalone setup_share hold_share \
    input_hold output_hold unit} \t]
foreach {committed standalone} $argv {
    set label "$committed and $standalone"
    set reference [result $committed]
    set candidate [result $standalone]
    if {![dict size $reference] || ![dict size $candidate]} {
        puts "standalone_sdc: $label: FAIL: no result in [expr {[dict size $reference] ? $standalone : $committed}]"
        set failed 1
        continue
    }
    set label "[dict get $reference mode] [dict get $reference corner]"
    if {[dict get $reference kind] ne "committed" || [dict get $candidate kind] ne "standalone"
            || [dict get $reference mode] ne [dict get $candidate mode]
            || [dict get $reference corner] ne [dict get $candidate corner]} {
        puts "standalone_sdc: $label: FAIL: $committed and $standalone time different cases"
        set failed 1
        continue
    }
    set period [dict get $reference period]
    set shares {}
    set missed {}
    foreach check {setup hold} {
        set share [expr {abs([dict get $candidate $check] - [dict get $reference $check]) / $period}]
        lappend shares [format %.4f%% [expr {100 * $share}]]
        if {$share > $tolerance} {
            lappend missed "$check [dict get $candidate $check] against [dict get $reference $check]"
        }
    }
    puts [join [list [dict get $reference mode] [dict get $reference corner] $period \
        [dict get $reference setup] [dict get $candidate setup] [dict get $reference hold] [dict get $candidate hold] \
        {*}$shares [dict get $reference input_hold] [dict get $reference output_hold] [dict get $reference unit]] \t]
    foreach warning [dict get $candidate warnings] {
        puts "standalone_sdc: $label: FAIL: reading the standalone file: $warning"
        set failed 1
    }
    foreach miss $missed {
        puts "standalone_sdc: $label: FAIL: $miss, more than [expr {100 * $tolerance}]% of the $period period apart"
        set failed 1
    }
}

if {![llength $argv]} {
    puts "standalone_sdc: FAIL: no logs to compare"
    set failed 1
}
if {$failed} {
    exit 1
}
puts "standalone_sdc: PASS, [expr {[llength $argv] / 2}] cases"
