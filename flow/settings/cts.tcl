# clock tree: LVT buffers, wires estimated on M5, skew held within the port-skew bar
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set clock_root_buffer BUFx24_ASAP7_75t_L
set clock_wire_layer M5
set clock_max_skew 25

# the macro clock pins leave the clock net while the tree is built and then join the nearest
# ungated leaf net of the register tree, so that they are clocked with their collars' flops
set macro_clock_pins {clk wclk rclk}
set macro_clock_after_tree 1

# a twin may drive its pin through up to three more buffers, for macros whose registers sit behind
# clock gates and so arrive one gate later than the ungated leaves; the far transpose banks needed
# all three on one layout, where two left them 18 ps early at the tree and 21 ps after routing
set twin_max_stages 4
set twin_delay_buffer BUFx4_ASAP7_75t_L

# repair after the tree, at both corners; the hold margin covers the difference between this
# estimate and extraction
set cts_setup_margin 10
set cts_hold_margin 15
set cts_max_utilization 72
set max_displacement 40
