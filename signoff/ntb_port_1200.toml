include = ["signoff/ntb_port_1200.limits.toml", "signoff/ntb_port.common.toml", "signoff/ntb_port_1200.modes.toml"]
design = "designs/ntb_port_1200.json"

# the 1.2 GHz speed grade of the base revision, from the same RTL with the grade's constraints (make ... GRADE=1200)
[files]
synth = "build/1200/ntb_port/synth/ntb_port.v"
def = "build/1200/ntb_port/final/ntb_port.def"
gds = "build/1200/ntb_port/final/ntb_port.gds"
