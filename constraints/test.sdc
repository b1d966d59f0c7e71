# collar select
set bist_select [get_pins -hierarchical *ctrl_bist_sel*/QN]

if {$sdc_mode eq "shift"} {
    # the tester holds test_mode and scan_en high while it shifts
    set_case_analysis 1 [get_ports test_mode]
    set_case_analysis 1 [get_ports scan_en]

    # and it holds both streams and the AHB port idle, with the fabric out of reset
    set_case_analysis 0 [get_ports {coef_valid coef_data* res_ready}]
    set_case_analysis 0 [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready}]
    set_case_analysis 1 [get_ports hresetn]
} else {
    # test_mode and scan_en are tied low on the SoC outside test, so the scan muxes stay on D
    set_case_analysis 0 [get_ports test_mode]
    set_case_analysis 0 [get_ports scan_en]

    # scan_in is driven only in test and is held low with scan_en
    set_case_analysis 0 [get_ports scan_in*]
}

# CTRL.BIST_SEL changes only while the datapath is idle and stays put for a whole mode, so it is
# held at 0 in func and at 1 in mbist, on the flop's inverted output
if {$sdc_mode eq "func"} {
    set_case_analysis 1 $bist_select
}
if {$sdc_mode eq "mbist"} {
    set_case_analysis 0 $bist_select
}
