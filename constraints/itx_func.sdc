set sdc_mode func
set clk_period 941
set hclk_period 2500

source constraints/clocks.sdc
source constraints/ocv.sdc
source constraints/test.sdc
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
