source flow/setup.tcl
source flow/handoff/libraries.tcl
set mode $::env(MODE)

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
read_sdc $handoff_dir/itx_${mode}_$corner.sdc

puts "== check_setup"
check_setup -verbose
puts "== slack"
report_worst_slack -max -digits 2
report_worst_slack -min -digits 2
