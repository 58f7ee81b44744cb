include = ["signoff/ntb_cluster_1200.limits.toml", "signoff/ntb_cluster.common.toml", "signoff/ntb_cluster_1200.modes.toml"]
design = "designs/ntb_cluster_1200.json"

# the 1.2 GHz speed grade of the base revision, from the same RTL with the grade's constraints (make ... GRADE=1200),
# with the grade's partition inside
[files]
synth = "build/1200/ntb_cluster/synth/ntb_cluster.v"
def = "build/1200/ntb_cluster/final/ntb_cluster.def"
gds = "build/1200/ntb_cluster/final/ntb_cluster.gds"

[[macro]]
name = "ntb_port"
lef = "build/1200/ntb_port/views/ntb_port.lef"
gds = "build/1200/ntb_port/final/ntb_port.gds"
lib = { SS = "build/1200/ntb_port/views/ntb_port_SS.lib", TT = "build/1200/ntb_port/views/ntb_port_TT.lib", FF = "build/1200/ntb_port/views/ntb_port_FF.lib" }
report = "build/1200/ntb_port/signoff/report.json"
