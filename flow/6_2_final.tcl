source flow/corners.tcl
source flow/report_macro_clocks.tcl
load_stage_by_corner 6_1_fill
set reports $flow_dir/reports
file mkdir $reports

extract_parasitics -for_timing -ext_model_file $rc_rules
report_corners "final"
report_clock_skew -digits 1
report_macro_clocks $analysis_corners
report_design_area

write_def $flow_dir/6_final.def
source flow/report_spares.tcl
write_spare_tables $flow_dir/6_final_spares.tsv $flow_dir/6_final_revision_bits.tsv
write_verilog -remove_cells {TAPCELL* FILLER*} $flow_dir/6_final.v
