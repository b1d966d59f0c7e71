set coef_inputs [get_ports {coef_valid coef_data*}]
set_input_delay {*}$clk_outside -max 380 $coef_inputs
set_input_delay {*}$clk_outside -min 0 $coef_inputs

set_output_delay {*}$clk_outside -max 380 [get_ports coef_ready]
set_output_delay {*}$clk_outside -min 0 [get_ports coef_ready]
