# the goals that need the routed layout stand in a file of their own, which CI's run on the
# placed design leaves out (-D stage=placed)
include = ["signoff/itx.limits.toml", "signoff/itx.$stage.toml"]
design = "design.json"
patience = 3

[vars]
layout_def = "build/flow/6_final.def"
stage = "routed"

[files]
synth = "build/flow/1_synth.v"
def = "$layout_def"
gds = "build/flow/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/itx_func.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/itx_mbist.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/itx_shift.sdc"]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 2.0

[[macro]]
name = "fakeram_256x64"
model = ["sim/itx_fault_pkg.sv", "sim/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/itx_fault_pkg.sv", "sim/fakeregfile_128x64.sv"]

[[rebuilt]]
committed = "views/itx.lef"
built = "build/handoff/itx.lef"

[[rebuilt]]
committed = "views/itx_func_*.lib"
built = "build/handoff/itx_func_*.lib"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after the floorplan; the RTL declares the ports and ties scan_out low"

[power]
workload = "test=workload"

[[allow]]
what = "unread_input"
names = ["ahb_haddr[0]", "ahb_haddr[1]"]
reason = "registers are 32-bit words, so the byte offset is ignored"

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "NONSEQ and SEQ transfers are handled alike, so only HTRANS[1] is read"

[[allow]]
what = "unread_input"
names = ["ahb_hwdata[3]", "ahb_hwdata[4]", "ahb_hwdata[5]", "ahb_hwdata[6]", "ahb_hwdata[7]", "ahb_hwdata[8]", "ahb_hwdata[9]", "ahb_hwdata[10]", "ahb_hwdata[11]", "ahb_hwdata[12]", "ahb_hwdata[13]", "ahb_hwdata[14]", "ahb_hwdata[15]", "ahb_hwdata[16]", "ahb_hwdata[17]", "ahb_hwdata[18]", "ahb_hwdata[19]", "ahb_hwdata[20]", "ahb_hwdata[21]", "ahb_hwdata[22]", "ahb_hwdata[23]", "ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "no register has a writable bit above bit 2"

[[allow]]
what = "unread_input"
names = ["coef_data[89]", "coef_data[90]", "coef_data[91]", "coef_data[92]", "coef_data[93]", "coef_data[94]", "coef_data[95]"]
reason = "reserved bits of the coefficient beat, ignored by the unpacker"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_bridge.handshake_request", "u_reg_bridge.handshake_acknowledge"]
reason = "request and acknowledge of the register bridge's four-phase handshake, each through a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
reason = "the core reset pin reaches only the asynchronous clear of the two reset synchronizers, whose outputs pass a second two-flop stage"

[[crossing]]
scheme = "reset"
from = ["u_reg_bridge.u_core_reset_sync_2ff.q"]
reason = "the core reset as seen from hclk, passed back into clk through a two-flop synchronizer for the bridge's core half"

[[crossing]]
scheme = "qualified"
from = ["u_reg_bridge.held_address", "u_reg_bridge.held_write", "u_reg_bridge.held_write_data"]
reason = "held in hclk until the acknowledge returns, and taken in clk only on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_reg_bridge.response_read_data"]
reason = "held in clk until the request falls, and taken in hclk only on the synchronized acknowledge"
