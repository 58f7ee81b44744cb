include = ["signoff/ntb_port.limits.toml", "signoff/ntb_port.common.toml", "signoff/ntb_port.modes.toml"]
design = "designs/ntb_port.json"

[files]
synth = "build/ntb_port/synth/ntb_port.v"
def = "build/ntb_port/final/ntb_port.def"
gds = "build/ntb_port/final/ntb_port.gds"
