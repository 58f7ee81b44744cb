include = ["signoff/ntb_cluster.limits.toml", "signoff/ntb_cluster.common.toml", "signoff/ntb_cluster.modes.toml"]
name = "ntb_cluster_ido"
design = "build/ido/src/designs/ntb_cluster.json"

# the base top's layout with the ECO revision's partition inside
[files]
synth = "build/ntb_cluster/synth/ntb_cluster.v"
def = "build/ido/ntb_cluster/final/ntb_cluster.def"
gds = "build/ido/ntb_cluster/final/ntb_cluster.gds"

[[macro]]
name = "ntb_port"
lef = "build/ido/ntb_port/views/ntb_port.lef"
gds = "build/ido/ntb_port/final/ntb_port.gds"
lib = { SS = "build/ido/ntb_port/views/ntb_port_SS.lib", TT = "build/ido/ntb_port/views/ntb_port_TT.lib", FF = "build/ido/ntb_port/views/ntb_port_FF.lib" }
report = "build/ido/ntb_port/signoff/report.json"
