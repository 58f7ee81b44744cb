include = "signoff/ntb_cluster.limits.toml"
design = "designs/ntb_cluster.json"

[files]
synth = "build/ntb_cluster/synth/ntb_cluster.v"
def = "build/ntb_cluster/final/ntb_cluster.def"
gds = "build/ntb_cluster/final/ntb_cluster.gds"

# Bump feed points, as flow/ntb_cluster/pdn.tcl writes them to build/ntb_cluster/floorplan/bump_sources.toml:
# each bump of a rail on a 50 um grid is taken as five points along its M9 strap across the 16 um pad.
[power]
sources.VDD = [
  ["M9", 17.500, 9.585], ["M9", 17.500, 13.585], ["M9", 17.500, 17.585], ["M9", 17.500, 21.585], ["M9", 17.500, 25.585],
  ["M9", 17.500, 59.585], ["M9", 17.500, 63.585], ["M9", 17.500, 67.585], ["M9", 17.500, 71.585], ["M9", 17.500, 75.585],
  ["M9", 17.500, 109.585], ["M9", 17.500, 113.585], ["M9", 17.500, 117.585], ["M9", 17.500, 121.585], ["M9", 17.500, 125.585],
  ["M9", 17.500, 159.585], ["M9", 17.500, 163.585], ["M9", 17.500, 167.585], ["M9", 17.500, 171.585], ["M9", 17.500, 175.585],
  ["M9", 17.500, 209.585], ["M9", 17.500, 213.585], ["M9", 17.500, 217.585], ["M9", 17.500, 221.585], ["M9", 17.500, 225.585],
  ["M9", 67.500, 9.585], ["M9", 67.500, 13.585], ["M9", 67.500, 17.585], ["M9", 67.500, 21.585], ["M9", 67.500, 25.585],
  ["M9", 67.500, 59.585], ["M9", 67.500, 63.585], ["M9", 67.500, 67.585], ["M9", 67.500, 71.585], ["M9", 67.500, 75.585],
  ["M9", 67.500, 109.585], ["M9", 67.500, 113.585], ["M9", 67.500, 117.585], ["M9", 67.500, 121.585], ["M9", 67.500, 125.585],
  ["M9", 67.500, 159.585], ["M9", 67.500, 163.585], ["M9", 67.500, 167.585], ["M9", 67.500, 171.585], ["M9", 67.500, 175.585],
  ["M9", 67.500, 209.585], ["M9", 67.500, 213.585], ["M9", 67.500, 217.585], ["M9", 67.500, 221.585], ["M9", 67.500, 225.585],
  ["M9", 117.500, 9.585], ["M9", 117.500, 13.585], ["M9", 117.500, 17.585], ["M9", 117.500, 21.585], ["M9", 117.500, 25.585],
  ["M9", 117.500, 59.585], ["M9", 117.500, 63.585], ["M9", 117.500, 67.585], ["M9", 117.500, 71.585], ["M9", 117.500, 75.585],
  ["M9", 117.500, 109.585], ["M9", 117.500, 113.585], ["M9", 117.500, 117.585], ["M9", 117.500, 121.585], ["M9", 117.500, 125.585],
  ["M9", 117.500, 159.585], ["M9", 117.500, 163.585], ["M9", 117.500, 167.585], ["M9", 117.500, 171.585], ["M9", 117.500, 175.585],
  ["M9", 117.500, 209.585], ["M9", 117.500, 213.585], ["M9", 117.500, 217.585], ["M9", 117.500, 221.585], ["M9", 117.500, 225.585],
  ["M9", 167.500, 9.585], ["M9", 167.500, 13.585], ["M9", 167.500, 17.585], ["M9", 167.500, 21.585], ["M9", 167.500, 25.585],
  ["M9", 167.500, 59.585], ["M9", 167.500, 63.585], ["M9", 167.500, 67.585], ["M9", 167.500, 71.585], ["M9", 167.500, 75.585],
  ["M9", 167.500, 109.585], ["M9", 167.500, 113.585], ["M9", 167.500, 117.585], ["M9", 167.500, 121.585], ["M9", 167.500, 125.585],
  ["M9", 167.500, 159.585], ["M9", 167.500, 163.585], ["M9", 167.500, 167.585], ["M9", 167.500, 171.585], ["M9", 167.500, 175.585],
  ["M9", 167.500, 209.585], ["M9", 167.500, 213.585], ["M9", 167.500, 217.585], ["M9", 167.500, 221.585], ["M9", 167.500, 225.585],
  ["M9", 217.500, 9.585], ["M9", 217.500, 13.585], ["M9", 217.500, 17.585], ["M9", 217.500, 21.585], ["M9", 217.500, 25.585],
  ["M9", 217.500, 59.585], ["M9", 217.500, 63.585], ["M9", 217.500, 67.585], ["M9", 217.500, 71.585], ["M9", 217.500, 75.585],
  ["M9", 217.500, 109.585], ["M9", 217.500, 113.585], ["M9", 217.500, 117.585], ["M9", 217.500, 121.585], ["M9", 217.500, 125.585],
  ["M9", 217.500, 159.585], ["M9", 217.500, 163.585], ["M9", 217.500, 167.585], ["M9", 217.500, 171.585], ["M9", 217.500, 175.585],
  ["M9", 217.500, 209.585], ["M9", 217.500, 213.585], ["M9", 217.500, 217.585], ["M9", 217.500, 221.585], ["M9", 217.500, 225.585],
  ["M9", 267.500, 9.585], ["M9", 267.500, 13.585], ["M9", 267.500, 17.585], ["M9", 267.500, 21.585], ["M9", 267.500, 25.585],
  ["M9", 267.500, 59.585], ["M9", 267.500, 63.585], ["M9", 267.500, 67.585], ["M9", 267.500, 71.585], ["M9", 267.500, 75.585],
  ["M9", 267.500, 109.585], ["M9", 267.500, 113.585], ["M9", 267.500, 117.585], ["M9", 267.500, 121.585], ["M9", 267.500, 125.585],
  ["M9", 267.500, 159.585], ["M9", 267.500, 163.585], ["M9", 267.500, 167.585], ["M9", 267.500, 171.585], ["M9", 267.500, 175.585],
  ["M9", 267.500, 209.585], ["M9", 267.500, 213.585], ["M9", 267.500, 217.585], ["M9", 267.500, 221.585], ["M9", 267.500, 225.585],
  ["M9", 317.500, 9.585], ["M9", 317.500, 13.585], ["M9", 317.500, 17.585], ["M9", 317.500, 21.585], ["M9", 317.500, 25.585],
  ["M9", 317.500, 59.585], ["M9", 317.500, 63.585], ["M9", 317.500, 67.585], ["M9", 317.500, 71.585], ["M9", 317.500, 75.585],
  ["M9", 317.500, 109.585], ["M9", 317.500, 113.585], ["M9", 317.500, 117.585], ["M9", 317.500, 121.585], ["M9", 317.500, 125.585],
  ["M9", 317.500, 159.585], ["M9", 317.500, 163.585], ["M9", 317.500, 167.585], ["M9", 317.500, 171.585], ["M9", 317.500, 175.585],
  ["M9", 317.500, 209.585], ["M9", 317.500, 213.585], ["M9", 317.500, 217.585], ["M9", 317.500, 221.585], ["M9", 317.500, 225.585],
  ["M9", 367.500, 9.585], ["M9", 367.500, 13.585], ["M9", 367.500, 17.585], ["M9", 367.500, 21.585], ["M9", 367.500, 25.585],
  ["M9", 367.500, 59.585], ["M9", 367.500, 63.585], ["M9", 367.500, 67.585], ["M9", 367.500, 71.585], ["M9", 367.500, 75.585],
  ["M9", 367.500, 109.585], ["M9", 367.500, 113.585], ["M9", 367.500, 117.585], ["M9", 367.500, 121.585], ["M9", 367.500, 125.585],
  ["M9", 367.500, 159.585], ["M9", 367.500, 163.585], ["M9", 367.500, 167.585], ["M9", 367.500, 171.585], ["M9", 367.500, 175.585],
  ["M9", 367.500, 209.585], ["M9", 367.500, 213.585], ["M9", 367.500, 217.585], ["M9", 367.500, 221.585], ["M9", 367.500, 225.585],
  ["M9", 417.500, 9.585], ["M9", 417.500, 13.585], ["M9", 417.500, 17.585], ["M9", 417.500, 21.585], ["M9", 417.500, 25.585],
  ["M9", 417.500, 59.585], ["M9", 417.500, 63.585], ["M9", 417.500, 67.585], ["M9", 417.500, 71.585], ["M9", 417.500, 75.585],
  ["M9", 417.500, 109.585], ["M9", 417.500, 113.585], ["M9", 417.500, 117.585], ["M9", 417.500, 121.585], ["M9", 417.500, 125.585],
  ["M9", 417.500, 159.585], ["M9", 417.500, 163.585], ["M9", 417.500, 167.585], ["M9", 417.500, 171.585], ["M9", 417.500, 175.585],
  ["M9", 417.500, 209.585], ["M9", 417.500, 213.585], ["M9", 417.500, 217.585], ["M9", 417.500, 221.585], ["M9", 417.500, 225.585],
]
sources.VSS = [
  ["M9", 30.000, 34.585], ["M9", 30.000, 38.585], ["M9", 30.000, 42.585], ["M9", 30.000, 46.585], ["M9", 30.000, 50.585],
  ["M9", 30.000, 84.585], ["M9", 30.000, 88.585], ["M9", 30.000, 92.585], ["M9", 30.000, 96.585], ["M9", 30.000, 100.585],
  ["M9", 30.000, 134.585], ["M9", 30.000, 138.585], ["M9", 30.000, 142.585], ["M9", 30.000, 146.585], ["M9", 30.000, 150.585],
  ["M9", 30.000, 184.585], ["M9", 30.000, 188.585], ["M9", 30.000, 192.585], ["M9", 30.000, 196.585], ["M9", 30.000, 200.585],
  ["M9", 80.000, 34.585], ["M9", 80.000, 38.585], ["M9", 80.000, 42.585], ["M9", 80.000, 46.585], ["M9", 80.000, 50.585],
  ["M9", 80.000, 84.585], ["M9", 80.000, 88.585], ["M9", 80.000, 92.585], ["M9", 80.000, 96.585], ["M9", 80.000, 100.585],
  ["M9", 80.000, 134.585], ["M9", 80.000, 138.585], ["M9", 80.000, 142.585], ["M9", 80.000, 146.585], ["M9", 80.000, 150.585],
  ["M9", 80.000, 184.585], ["M9", 80.000, 188.585], ["M9", 80.000, 192.585], ["M9", 80.000, 196.585], ["M9", 80.000, 200.585],
  ["M9", 130.000, 34.585], ["M9", 130.000, 38.585], ["M9", 130.000, 42.585], ["M9", 130.000, 46.585], ["M9", 130.000, 50.585],
  ["M9", 130.000, 84.585], ["M9", 130.000, 88.585], ["M9", 130.000, 92.585], ["M9", 130.000, 96.585], ["M9", 130.000, 100.585],
  ["M9", 130.000, 134.585], ["M9", 130.000, 138.585], ["M9", 130.000, 142.585], ["M9", 130.000, 146.585], ["M9", 130.000, 150.585],
  ["M9", 130.000, 184.585], ["M9", 130.000, 188.585], ["M9", 130.000, 192.585], ["M9", 130.000, 196.585], ["M9", 130.000, 200.585],
  ["M9", 180.000, 34.585], ["M9", 180.000, 38.585], ["M9", 180.000, 42.585], ["M9", 180.000, 46.585], ["M9", 180.000, 50.585],
  ["M9", 180.000, 84.585], ["M9", 180.000, 88.585], ["M9", 180.000, 92.585], ["M9", 180.000, 96.585], ["M9", 180.000, 100.585],
  ["M9", 180.000, 134.585], ["M9", 180.000, 138.585], ["M9", 180.000, 142.585], ["M9", 180.000, 146.585], ["M9", 180.000, 150.585],
  ["M9", 180.000, 184.585], ["M9", 180.000, 188.585], ["M9", 180.000, 192.585], ["M9", 180.000, 196.585], ["M9", 180.000, 200.585],
  ["M9", 230.000, 34.585], ["M9", 230.000, 38.585], ["M9", 230.000, 42.585], ["M9", 230.000, 46.585], ["M9", 230.000, 50.585],
  ["M9", 230.000, 84.585], ["M9", 230.000, 88.585], ["M9", 230.000, 92.585], ["M9", 230.000, 96.585], ["M9", 230.000, 100.585],
  ["M9", 230.000, 134.585], ["M9", 230.000, 138.585], ["M9", 230.000, 142.585], ["M9", 230.000, 146.585], ["M9", 230.000, 150.585],
  ["M9", 230.000, 184.585], ["M9", 230.000, 188.585], ["M9", 230.000, 192.585], ["M9", 230.000, 196.585], ["M9", 230.000, 200.585],
  ["M9", 280.000, 34.585], ["M9", 280.000, 38.585], ["M9", 280.000, 42.585], ["M9", 280.000, 46.585], ["M9", 280.000, 50.585],
  ["M9", 280.000, 84.585], ["M9", 280.000, 88.585], ["M9", 280.000, 92.585], ["M9", 280.000, 96.585], ["M9", 280.000, 100.585],
  ["M9", 280.000, 134.585], ["M9", 280.000, 138.585], ["M9", 280.000, 142.585], ["M9", 280.000, 146.585], ["M9", 280.000, 150.585],
  ["M9", 280.000, 184.585], ["M9", 280.000, 188.585], ["M9", 280.000, 192.585], ["M9", 280.000, 196.585], ["M9", 280.000, 200.585],
  ["M9", 330.000, 34.585], ["M9", 330.000, 38.585], ["M9", 330.000, 42.585], ["M9", 330.000, 46.585], ["M9", 330.000, 50.585],
  ["M9", 330.000, 84.585], ["M9", 330.000, 88.585], ["M9", 330.000, 92.585], ["M9", 330.000, 96.585], ["M9", 330.000, 100.585],
  ["M9", 330.000, 134.585], ["M9", 330.000, 138.585], ["M9", 330.000, 142.585], ["M9", 330.000, 146.585], ["M9", 330.000, 150.585],
  ["M9", 330.000, 184.585], ["M9", 330.000, 188.585], ["M9", 330.000, 192.585], ["M9", 330.000, 196.585], ["M9", 330.000, 200.585],
  ["M9", 380.000, 34.585], ["M9", 380.000, 38.585], ["M9", 380.000, 42.585], ["M9", 380.000, 46.585], ["M9", 380.000, 50.585],
  ["M9", 380.000, 84.585], ["M9", 380.000, 88.585], ["M9", 380.000, 92.585], ["M9", 380.000, 96.585], ["M9", 380.000, 100.585],
  ["M9", 380.000, 134.585], ["M9", 380.000, 138.585], ["M9", 380.000, 142.585], ["M9", 380.000, 146.585], ["M9", 380.000, 150.585],
  ["M9", 380.000, 184.585], ["M9", 380.000, 188.585], ["M9", 380.000, 192.585], ["M9", 380.000, 196.585], ["M9", 380.000, 200.585],
  ["M9", 430.000, 34.585], ["M9", 430.000, 38.585], ["M9", 430.000, 42.585], ["M9", 430.000, 46.585], ["M9", 430.000, 50.585],
  ["M9", 430.000, 84.585], ["M9", 430.000, 88.585], ["M9", 430.000, 92.585], ["M9", 430.000, 96.585], ["M9", 430.000, 100.585],
  ["M9", 430.000, 134.585], ["M9", 430.000, 138.585], ["M9", 430.000, 142.585], ["M9", 430.000, 146.585], ["M9", 430.000, 150.585],
  ["M9", 430.000, 184.585], ["M9", 430.000, 188.585], ["M9", 430.000, 192.585], ["M9", 430.000, 196.585], ["M9", 430.000, 200.585],
]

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

[[allow]]
what = "unread_input"
names = ["apb_penable"]
reason = "an access starts when apb_psel is seen in the setup phase; apb_pready is registered, so it rises no earlier than the access phase, and apb_penable adds nothing that the completer needs (doc/interface.rst, APB registers)"

[[inserted]]
hold = { scan_en = 0, test_mode = 0, "ntb_port/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched after global placement, through the partitions' chains, and the RTL holds scan_out and the partitions' scan_in low; with scan_en low no partition register reads its scan_in (its own equiv check)"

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
