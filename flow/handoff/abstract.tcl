source flow/setup.tcl
set handoff_dir $::env(HANDOFF_DIR)

read_db $flow_dir/6_1_fill.odb
write_abstract_lef -bloat_occupied_layers $handoff_dir/itx_abstract.lef
write_verilog -include_pwr_gnd $handoff_dir/itx_physical.v
