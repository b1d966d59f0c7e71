set stream_outputs [get_ports {coef_ready res_valid res_data*}]
set ahb_outputs [get_ports {ahb_hrdata* ahb_hreadyout ahb_hresp}]
set_output_delay {*}$clk_outside 0 $stream_outputs
set_output_delay {*}$hclk_outside 0 $ahb_outputs

# while the chains shift, the functional outputs carry shift data, which nothing outside samples
set_false_path -to $stream_outputs
set_false_path -to $ahb_outputs
