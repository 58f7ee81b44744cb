# the base revision's constraints, by mode (doc/constraints.rst)
[[mode]]
name = "func"
sdc = ["constraints/ntb_cluster/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ntb_cluster/shift.sdc"]
