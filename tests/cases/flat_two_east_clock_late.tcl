# The clock reaches the east instance three quarters of a period after the
# west one, so the paths across the seam miss hold.
foreach pin [get_pins -of_objects [get_nets clk]] {
    set side [lindex [split [get_full_name $pin] /] 0]
    set_clock_latency [expr {$side eq "u_east" ? 0.75 * $clk_period : 0}] $pin
}
