# The clock reaches the east instance's registers three quarters of a period
# after the west one's, so the paths across the seam miss hold.
foreach pin [all_registers -clock clk -clock_pins] {
    if {[string match u_east/* [get_full_name $pin]]} {
        set_clock_latency [expr {0.75 * $clk_period}] $pin
    }
}
