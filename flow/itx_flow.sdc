# Constraints for repair from the clock tree on. They time the functional and the MBIST paths
# together at the core period, and leave test_mode, scan_en and scan_in free, so that the scan
# shift paths get hold repair too. Sign-off reads the mode files in constraints/, never this one.
set sdc_mode flow
set clk_period 941
set hclk_period 2500

source constraints/clocks.sdc
source constraints/ocv.sdc
source constraints/drive_load.sdc

source /opt/signoff/sdc.tcl
set clk_outside [at_mean_arrival clk]
set hclk_outside [at_mean_arrival hclk]

source constraints/coef_port.sdc
source constraints/res_port.sdc
source constraints/ahb_port.sdc
source constraints/scan_port.sdc
source constraints/reset.sdc
source constraints/crossings.sdc

# the test inputs switch with the core clock, as the tester drives them in shift
set test_inputs [get_ports {test_mode scan_en scan_in*}]
set_input_delay {*}$clk_outside -max 380 $test_inputs
set_input_delay {*}$clk_outside -min 0 $test_inputs

# test_mode and scan_en settle long before any capture in every mode, and the mode files hold
# them by case analysis, so only their hold side and the shift paths from scan_in are timed here
set_false_path -setup -from [get_ports {test_mode scan_en}]
