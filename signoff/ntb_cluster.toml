include = ["signoff/ntb_cluster.limits.toml", "signoff/ntb_cluster.common.toml", "signoff/ntb_cluster.modes.toml"]
design = "designs/ntb_cluster.json"

[files]
synth = "build/ntb_cluster/synth/ntb_cluster.v"
def = "build/ntb_cluster/final/ntb_cluster.def"
gds = "build/ntb_cluster/final/ntb_cluster.gds"

[[macro]]
name = "ntb_port"
lef = "build/ntb_port/views/ntb_port.lef"
gds = "build/ntb_port/final/ntb_port.gds"
lib = { SS = "build/ntb_port/views/ntb_port_SS.lib", TT = "build/ntb_port/views/ntb_port_TT.lib", FF = "build/ntb_port/views/ntb_port_FF.lib" }
report = "build/ntb_port/signoff/report.json"
