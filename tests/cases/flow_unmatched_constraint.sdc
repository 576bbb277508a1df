set_max_delay 100 -to [get_pins u_core/u_missing/D]
