include = "signoff/ntb_port.limits.toml"
design = "designs/ntb_port.json"

[files]
synth = "build/ntb_port/synth/ntb_port.v"
def = "build/ntb_port/final/ntb_port.def"
gds = "build/ntb_port/final/ntb_port.gds"

[[mode]]
name = "func"
sdc = ["constraints/ntb_port/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ntb_port/shift.sdc"]

# the partition's port budgets, derived in doc/constraints.rst
[[timing.port]]
name = ["ing_*"]
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]

[[timing.port]]
name = ["egr_*", "crd_*"]
modes = ["func"]
input_ns = [0.0, 0.535]
output_ns = [0.0, 0.535]

[[timing.port]]
name = ["rst_n", "mreq_*", "mfill_*", "cfg_*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.260]
output_ns = [0.0, 0.240]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

# the top's bench runs the whole cluster, so the top's SRAMs need their models here too
[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched after global placement, and the RTL holds scan_out low"
