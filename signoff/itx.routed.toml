# release 1.1: release 1.0's 136.3 mW less the 8.3 mW that clock gating is to take off the cells
[[goal]]
figure = "power_mw"
max = 128.0
