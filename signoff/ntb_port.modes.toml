# the base revision's constraints, by mode (doc/constraints.rst)
[[mode]]
name = "func"
sdc = ["constraints/ntb_port/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ntb_port/shift.sdc"]
