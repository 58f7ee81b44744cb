# the 1.2 GHz speed grade's constraints, by mode (doc/constraints.rst, Speed grades)
[[mode]]
name = "func"
sdc = ["constraints/ntb_port_1200/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ntb_port_1200/shift.sdc"]
