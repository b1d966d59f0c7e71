set_input_delay {*}$clk_outside -max 470 [get_ports res_ready]
set_input_delay {*}$clk_outside -min 0 [get_ports res_ready]

set res_outputs [get_ports {res_valid res_data*}]
set_output_delay {*}$clk_outside -max 470 $res_outputs
set_output_delay {*}$clk_outside -min 0 $res_outputs
