include = "signoff/ntb_cluster.limits.toml"
design = "designs/ntb_cluster.json"

[files]
synth = "build/ntb_cluster/synth/ntb_cluster.v"
def = "build/ntb_cluster/final/ntb_cluster.def"
gds = "build/ntb_cluster/final/ntb_cluster.gds"

[[mode]]
name = "func"
sdc = ["constraints/ntb_cluster/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ntb_cluster/shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

[[macro]]
name = "ntb_port"
lef = "build/ntb_port/views/ntb_port.lef"
gds = "build/ntb_port/final/ntb_port.gds"
lib = { SS = "build/ntb_port/views/ntb_port_SS.lib", TT = "build/ntb_port/views/ntb_port_TT.lib", FF = "build/ntb_port/views/ntb_port_FF.lib" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched after global placement, and the RTL holds scan_out low"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "core reset pin, asserted asynchronously and released through its synchronizer"

[[crossing]]
scheme = "reset"
from = ["apb_presetn"]
modes = ["func"]
reason = "APB reset pin, asserted asynchronously and released through its synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_n", "apb_presetn"]
modes = ["shift"]
reason = "test_mode bypasses both reset synchronizers, so the tester drives the resets straight from the pins"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.req"]
reason = "APB request, held high until the core answers, into a two-flop synchronizer in the core domain"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.hold_ctrl", "u_apb_regs.hold_walks", "u_apb_regs.hold_desc", "u_apb_regs.hold_map", "u_apb_regs.hold_write", "u_apb_regs.hold_func", "u_apb_regs.hold_window", "u_apb_regs.hold_map_kind", "u_apb_regs.hold_wdata", "u_apb_regs.g_staging*"]
reason = "the held access and the staged descriptor stay unchanged from the request until the answer, and the core takes them through a clock gate that the synchronized request enables"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_core.busy", "u_apb_core.ack", "u_apb_core.err", "u_apb_core.running"]
reason = "core status and answer levels into a two-flop synchronizer in the APB domain"

[[crossing]]
scheme = "qualified"
from = ["u_apb_core.resp_data*"]
reason = "read data held until the request falls, taken in the APB domain once the synchronized acknowledge is seen"
