# clk and hclk are asynchronous and every crossing goes through a two-flop synchronizer,
# so each direction is bounded to one core period and has no hold check
set_max_delay -ignore_clock_latency 941 -from [get_clocks clk] -to [get_clocks hclk]
set_max_delay -ignore_clock_latency 941 -from [get_clocks hclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
