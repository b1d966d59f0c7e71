set ahb_inputs [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready hresetn}]
set_input_delay {*}$hclk_outside -max 1100 $ahb_inputs
set_input_delay {*}$hclk_outside -min 0 $ahb_inputs

set ahb_outputs [get_ports {ahb_hrdata* ahb_hreadyout ahb_hresp}]
set_output_delay {*}$hclk_outside -max 1100 $ahb_outputs
set_output_delay {*}$hclk_outside -min 0 $ahb_outputs
