set scan_enable_port scan_en
set scan_in_port scan_in
set scan_out_port scan_out

# each plain flop has a scan twin of the same drive and threshold, and the asynchronous reset
# flops of the reset synchronizers have none and stay off the chains
set scan_swap_from {^DFFHQNx([0-9])(_ASAP7_75t_.*)$}
set scan_swap_to {SDFHx\1\2}

# The engines' register files are storage arrays of 2,688 flops each, written and read only
# through the engine's datapath. They stay plain flops, off the chains, because the full design
# holds about 17,900 flops and 16 chains of 900 hold 14,400.
set scan_exclude {u_pass1.u_regfile.* u_pass2.u_regfile.*}

set scan_chains 16
set scan_max_length 900

# the hclk flops have their own chain, so no chain crosses a clock domain
set hclk_chain 15
set scan_clocks {clk hclk}
