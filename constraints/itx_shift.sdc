set sdc_mode shift
set clk_period 5000
set hclk_period 5000

source constraints/clocks.sdc
source constraints/ocv.sdc
source constraints/test.sdc
source constraints/drive_load.sdc

source /opt/signoff/sdc.tcl
set clk_outside [at_mean_arrival clk]
set hclk_outside [at_mean_arrival hclk]

source constraints/scan_port.sdc
source constraints/shift_outputs.sdc
source constraints/reset.sdc
source constraints/crossings.sdc
