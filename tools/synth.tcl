set platform $env(PLATFORM_DIR)
set out $env(SYNTH_DIR)

set_thread_count $env(SYNTH_THREADS)

# the first library sets the units, and the macros come last
foreach flavor {RVT LVT SLVT} {
    foreach group {INVBUF SIMPLE AO OA} {
        read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${flavor}_SS_nldm_*.lib.gz]
    }
    read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_SEQ_${flavor}_SS_nldm_*.lib]
}
foreach macro {fakeram_256x64 fakeregfile_128x64} {
    read_liberty $platform/lib/NLDM/$macro.lib
}
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}

# every flop must have an SDFH twin, so the Q-output and negative-edge flops are barred
set_dont_use $env(DONT_USE_CELLS)

# a higher price on leakage keeps SLVT to the paths that need it
set_layout_estimate -figures {leak_price 0.4}

set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L} -per_port

# registers keep their names and polarity for the equivalence and sign-off checks
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_rtl -top itx -parameter MULTIPLIERS=$env(MULTIPLIERS) {*}$env(RTL_FILES)
read_sdc -read_dir [pwd]/constraints -read_dir /opt/signoff $env(SDC_FILE)

synthesize -stages $out/stages
report_results
report_cell_usage > $out/cells.rpt
report_checks -path_count 20 > $out/paths.rpt
write_netlist $env(NETLIST)
write_cell_counts -netlist $env(NETLIST) -top itx $out/cell_counts.rpt
