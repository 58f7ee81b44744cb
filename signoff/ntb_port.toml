include = "signoff/ntb_port.limits.toml"
design = "designs/ntb_port.json"

[files]
synth = "build/ntb_port/synth/ntb_port.v"
def = "build/ntb_port/final/ntb_port.def"
gds = "build/ntb_port/final/ntb_port.gds"

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]
