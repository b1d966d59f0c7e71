include = "signoff/itx.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/flow/1_synth.v"
def = "build/flow/3_3_detail_place.def"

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

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after the floorplan; the RTL declares the ports and ties scan_out low"

[power]
workload = "test=workload"
