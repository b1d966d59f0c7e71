source flow/setup.tcl
source flow/handoff/libraries.tcl
source flow/handoff/port_slack.tcl

read_corner_libraries $corner
read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
foreach macro $macro_cells {
    read_lef $platform/lef/$macro.lef
}
read_verilog $::env(FINAL_NETLIST)
link_design itx
read_spef $handoff_dir/itx_$corner.spef

# no driving cell on the inputs, since the model would count it into every arc
read_sdc $handoff_dir/itx_func_${corner}_model.sdc
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
write_port_slack $handoff_dir/port_slack_flat_$corner.txt

# the raw model stays apart, since sign-off compares every itx_func_*.lib here with views/
file mkdir $handoff_dir/raw
write_timing_model -library_name itx_func_$corner -cell_name itx $handoff_dir/raw/itx_func_$corner.lib
