# the input delay only names a clock for the timer, since rst_n asserts asynchronously
set_input_delay {*}$clk_outside 0 [get_ports rst_n]

# rst_n reaches only the two reset synchronizers and their test bypass, so its paths are bounded
# to one core period and have no hold check
set_max_delay -ignore_clock_latency 941 -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
