# chain 15 holds the hclk flops
set hclk_chain 15
set clk_scan_in {}
set clk_scan_out {}
for {set chain 0} {$chain < 16} {incr chain} {
    if {$chain != $hclk_chain} {
        lappend clk_scan_in "scan_in\[$chain\]"
        lappend clk_scan_out "scan_out\[$chain\]"
    }
}
set hclk_scan_in "scan_in\[$hclk_chain\]"
set hclk_scan_out "scan_out\[$hclk_chain\]"

if {$sdc_mode eq "shift"} {
    set_input_delay {*}$clk_outside -max 2000 [get_ports $clk_scan_in]
    set_input_delay {*}$clk_outside -min 0 [get_ports $clk_scan_in]
    set_input_delay {*}$hclk_outside -max 2000 [get_ports $hclk_scan_in]
    set_input_delay {*}$hclk_outside -min 0 [get_ports $hclk_scan_in]

    set_output_delay {*}$clk_outside -max 2000 [get_ports $clk_scan_out]
    set_output_delay {*}$clk_outside -min 0 [get_ports $clk_scan_out]
    set_output_delay {*}$hclk_outside -max 2000 [get_ports $hclk_scan_out]
    set_output_delay {*}$hclk_outside -min 0 [get_ports $hclk_scan_out]
} else {
    set_output_delay {*}$clk_outside 0 [get_ports $clk_scan_out]
    set_output_delay {*}$hclk_outside 0 [get_ports $hclk_scan_out]

    # outside shift the chain ends carry functional flop outputs, which the SoC leaves unread
    set_false_path -to [get_ports scan_out*]
}
