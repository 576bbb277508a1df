# the output register is reset while rst_n is high
s/if (!rst_n) begin/if (rst_n) begin/
