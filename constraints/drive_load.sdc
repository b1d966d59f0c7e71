set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]

# west
set_load 2 [get_ports coef_ready]

# east
set_load 5 [get_ports {res_valid res_data*}]

# south
set_load 3 [get_ports {ahb_hrdata* ahb_hreadyout ahb_hresp}]
set_load 2 [get_ports scan_out*]
