# fft_valid left without its output delay
unset_output_delay -clock clk [get_ports fft_valid]
