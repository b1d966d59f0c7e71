source flow/setup.tcl
source flow/handoff/libraries.tcl
source flow/handoff/port_slack.tcl

read_corner_libraries $corner
read_liberty $handoff_dir/itx_func_$corner.lib
read_lef $tech_lef
read_lef $handoff_dir/itx.lef
read_verilog $handoff_dir/itx_model_top.v
link_design itx_model_top

# the model's arcs carry the derates already
read_sdc $handoff_dir/itx_func_${corner}_model.sdc
#unset_timing_derate
write_port_slack $handoff_dir/port_slack_model_$corner.txt
