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
  ["M9", 11.250, 8.335], ["M9", 11.250, 12.335], ["M9", 11.250, 16.335], ["M9", 11.250, 20.335], ["M9", 11.250, 24.335],
  ["M9", 11.250, 53.335], ["M9", 11.250, 57.335], ["M9", 11.250, 61.335], ["M9", 11.250, 65.335], ["M9", 11.250, 69.335],
  ["M9", 11.250, 98.335], ["M9", 11.250, 102.335], ["M9", 11.250, 106.335], ["M9", 11.250, 110.335], ["M9", 11.250, 114.335],
  ["M9", 11.250, 143.335], ["M9", 11.250, 147.335], ["M9", 11.250, 151.335], ["M9", 11.250, 155.335], ["M9", 11.250, 159.335],
  ["M9", 11.250, 188.335], ["M9", 11.250, 192.335], ["M9", 11.250, 196.335], ["M9", 11.250, 200.335], ["M9", 11.250, 204.335],
  ["M9", 61.250, 8.335], ["M9", 61.250, 12.335], ["M9", 61.250, 16.335], ["M9", 61.250, 20.335], ["M9", 61.250, 24.335],
  ["M9", 61.250, 53.335], ["M9", 61.250, 57.335], ["M9", 61.250, 61.335], ["M9", 61.250, 65.335], ["M9", 61.250, 69.335],
  ["M9", 61.250, 98.335], ["M9", 61.250, 102.335], ["M9", 61.250, 106.335], ["M9", 61.250, 110.335], ["M9", 61.250, 114.335],
  ["M9", 61.250, 143.335], ["M9", 61.250, 147.335], ["M9", 61.250, 151.335], ["M9", 61.250, 155.335], ["M9", 61.250, 159.335],
  ["M9", 61.250, 188.335], ["M9", 61.250, 192.335], ["M9", 61.250, 196.335], ["M9", 61.250, 200.335], ["M9", 61.250, 204.335],
  ["M9", 111.250, 8.335], ["M9", 111.250, 12.335], ["M9", 111.250, 16.335], ["M9", 111.250, 20.335], ["M9", 111.250, 24.335],
  ["M9", 111.250, 53.335], ["M9", 111.250, 57.335], ["M9", 111.250, 61.335], ["M9", 111.250, 65.335], ["M9", 111.250, 69.335],
  ["M9", 111.250, 98.335], ["M9", 111.250, 102.335], ["M9", 111.250, 106.335], ["M9", 111.250, 110.335], ["M9", 111.250, 114.335],
  ["M9", 111.250, 143.335], ["M9", 111.250, 147.335], ["M9", 111.250, 151.335], ["M9", 111.250, 155.335], ["M9", 111.250, 159.335],
  ["M9", 111.250, 188.335], ["M9", 111.250, 192.335], ["M9", 111.250, 196.335], ["M9", 111.250, 200.335], ["M9", 111.250, 204.335],
  ["M9", 161.250, 8.335], ["M9", 161.250, 12.335], ["M9", 161.250, 16.335], ["M9", 161.250, 20.335], ["M9", 161.250, 24.335],
  ["M9", 161.250, 53.335], ["M9", 161.250, 57.335], ["M9", 161.250, 61.335], ["M9", 161.250, 65.335], ["M9", 161.250, 69.335],
  ["M9", 161.250, 98.335], ["M9", 161.250, 102.335], ["M9", 161.250, 106.335], ["M9", 161.250, 110.335], ["M9", 161.250, 114.335],
  ["M9", 161.250, 143.335], ["M9", 161.250, 147.335], ["M9", 161.250, 151.335], ["M9", 161.250, 155.335], ["M9", 161.250, 159.335],
  ["M9", 161.250, 188.335], ["M9", 161.250, 192.335], ["M9", 161.250, 196.335], ["M9", 161.250, 200.335], ["M9", 161.250, 204.335],
  ["M9", 211.250, 8.335], ["M9", 211.250, 12.335], ["M9", 211.250, 16.335], ["M9", 211.250, 20.335], ["M9", 211.250, 24.335],
  ["M9", 211.250, 53.335], ["M9", 211.250, 57.335], ["M9", 211.250, 61.335], ["M9", 211.250, 65.335], ["M9", 211.250, 69.335],
  ["M9", 211.250, 98.335], ["M9", 211.250, 102.335], ["M9", 211.250, 106.335], ["M9", 211.250, 110.335], ["M9", 211.250, 114.335],
  ["M9", 211.250, 143.335], ["M9", 211.250, 147.335], ["M9", 211.250, 151.335], ["M9", 211.250, 155.335], ["M9", 211.250, 159.335],
  ["M9", 211.250, 188.335], ["M9", 211.250, 192.335], ["M9", 211.250, 196.335], ["M9", 211.250, 200.335], ["M9", 211.250, 204.335],
  ["M9", 261.250, 8.335], ["M9", 261.250, 12.335], ["M9", 261.250, 16.335], ["M9", 261.250, 20.335], ["M9", 261.250, 24.335],
  ["M9", 261.250, 53.335], ["M9", 261.250, 57.335], ["M9", 261.250, 61.335], ["M9", 261.250, 65.335], ["M9", 261.250, 69.335],
  ["M9", 261.250, 98.335], ["M9", 261.250, 102.335], ["M9", 261.250, 106.335], ["M9", 261.250, 110.335], ["M9", 261.250, 114.335],
  ["M9", 261.250, 143.335], ["M9", 261.250, 147.335], ["M9", 261.250, 151.335], ["M9", 261.250, 155.335], ["M9", 261.250, 159.335],
  ["M9", 261.250, 188.335], ["M9", 261.250, 192.335], ["M9", 261.250, 196.335], ["M9", 261.250, 200.335], ["M9", 261.250, 204.335],
  ["M9", 311.250, 8.335], ["M9", 311.250, 12.335], ["M9", 311.250, 16.335], ["M9", 311.250, 20.335], ["M9", 311.250, 24.335],
  ["M9", 311.250, 53.335], ["M9", 311.250, 57.335], ["M9", 311.250, 61.335], ["M9", 311.250, 65.335], ["M9", 311.250, 69.335],
  ["M9", 311.250, 98.335], ["M9", 311.250, 102.335], ["M9", 311.250, 106.335], ["M9", 311.250, 110.335], ["M9", 311.250, 114.335],
  ["M9", 311.250, 143.335], ["M9", 311.250, 147.335], ["M9", 311.250, 151.335], ["M9", 311.250, 155.335], ["M9", 311.250, 159.335],
  ["M9", 311.250, 188.335], ["M9", 311.250, 192.335], ["M9", 311.250, 196.335], ["M9", 311.250, 200.335], ["M9", 311.250, 204.335],
  ["M9", 361.250, 8.335], ["M9", 361.250, 12.335], ["M9", 361.250, 16.335], ["M9", 361.250, 20.335], ["M9", 361.250, 24.335],
  ["M9", 361.250, 53.335], ["M9", 361.250, 57.335], ["M9", 361.250, 61.335], ["M9", 361.250, 65.335], ["M9", 361.250, 69.335],
  ["M9", 361.250, 98.335], ["M9", 361.250, 102.335], ["M9", 361.250, 106.335], ["M9", 361.250, 110.335], ["M9", 361.250, 114.335],
  ["M9", 361.250, 143.335], ["M9", 361.250, 147.335], ["M9", 361.250, 151.335], ["M9", 361.250, 155.335], ["M9", 361.250, 159.335],
  ["M9", 361.250, 188.335], ["M9", 361.250, 192.335], ["M9", 361.250, 196.335], ["M9", 361.250, 200.335], ["M9", 361.250, 204.335],
  ["M9", 411.250, 8.335], ["M9", 411.250, 12.335], ["M9", 411.250, 16.335], ["M9", 411.250, 20.335], ["M9", 411.250, 24.335],
  ["M9", 411.250, 53.335], ["M9", 411.250, 57.335], ["M9", 411.250, 61.335], ["M9", 411.250, 65.335], ["M9", 411.250, 69.335],
  ["M9", 411.250, 98.335], ["M9", 411.250, 102.335], ["M9", 411.250, 106.335], ["M9", 411.250, 110.335], ["M9", 411.250, 114.335],
  ["M9", 411.250, 143.335], ["M9", 411.250, 147.335], ["M9", 411.250, 151.335], ["M9", 411.250, 155.335], ["M9", 411.250, 159.335],
  ["M9", 411.250, 188.335], ["M9", 411.250, 192.335], ["M9", 411.250, 196.335], ["M9", 411.250, 200.335], ["M9", 411.250, 204.335],
]
sources.VSS = [
  ["M9", 42.500, 30.835], ["M9", 42.500, 34.835], ["M9", 42.500, 38.835], ["M9", 42.500, 42.835], ["M9", 42.500, 46.835],
  ["M9", 42.500, 75.835], ["M9", 42.500, 79.835], ["M9", 42.500, 83.835], ["M9", 42.500, 87.835], ["M9", 42.500, 91.835],
  ["M9", 42.500, 120.835], ["M9", 42.500, 124.835], ["M9", 42.500, 128.835], ["M9", 42.500, 132.835], ["M9", 42.500, 136.835],
  ["M9", 42.500, 165.835], ["M9", 42.500, 169.835], ["M9", 42.500, 173.835], ["M9", 42.500, 177.835], ["M9", 42.500, 181.835],
  ["M9", 42.500, 210.835], ["M9", 42.500, 214.835], ["M9", 42.500, 218.835], ["M9", 42.500, 222.835], ["M9", 42.500, 226.835],
  ["M9", 92.500, 30.835], ["M9", 92.500, 34.835], ["M9", 92.500, 38.835], ["M9", 92.500, 42.835], ["M9", 92.500, 46.835],
  ["M9", 92.500, 75.835], ["M9", 92.500, 79.835], ["M9", 92.500, 83.835], ["M9", 92.500, 87.835], ["M9", 92.500, 91.835],
  ["M9", 92.500, 120.835], ["M9", 92.500, 124.835], ["M9", 92.500, 128.835], ["M9", 92.500, 132.835], ["M9", 92.500, 136.835],
  ["M9", 92.500, 165.835], ["M9", 92.500, 169.835], ["M9", 92.500, 173.835], ["M9", 92.500, 177.835], ["M9", 92.500, 181.835],
  ["M9", 92.500, 210.835], ["M9", 92.500, 214.835], ["M9", 92.500, 218.835], ["M9", 92.500, 222.835], ["M9", 92.500, 226.835],
  ["M9", 142.500, 30.835], ["M9", 142.500, 34.835], ["M9", 142.500, 38.835], ["M9", 142.500, 42.835], ["M9", 142.500, 46.835],
  ["M9", 142.500, 75.835], ["M9", 142.500, 79.835], ["M9", 142.500, 83.835], ["M9", 142.500, 87.835], ["M9", 142.500, 91.835],
  ["M9", 142.500, 120.835], ["M9", 142.500, 124.835], ["M9", 142.500, 128.835], ["M9", 142.500, 132.835], ["M9", 142.500, 136.835],
  ["M9", 142.500, 165.835], ["M9", 142.500, 169.835], ["M9", 142.500, 173.835], ["M9", 142.500, 177.835], ["M9", 142.500, 181.835],
  ["M9", 142.500, 210.835], ["M9", 142.500, 214.835], ["M9", 142.500, 218.835], ["M9", 142.500, 222.835], ["M9", 142.500, 226.835],
  ["M9", 192.500, 30.835], ["M9", 192.500, 34.835], ["M9", 192.500, 38.835], ["M9", 192.500, 42.835], ["M9", 192.500, 46.835],
  ["M9", 192.500, 75.835], ["M9", 192.500, 79.835], ["M9", 192.500, 83.835], ["M9", 192.500, 87.835], ["M9", 192.500, 91.835],
  ["M9", 192.500, 120.835], ["M9", 192.500, 124.835], ["M9", 192.500, 128.835], ["M9", 192.500, 132.835], ["M9", 192.500, 136.835],
  ["M9", 192.500, 165.835], ["M9", 192.500, 169.835], ["M9", 192.500, 173.835], ["M9", 192.500, 177.835], ["M9", 192.500, 181.835],
  ["M9", 192.500, 210.835], ["M9", 192.500, 214.835], ["M9", 192.500, 218.835], ["M9", 192.500, 222.835], ["M9", 192.500, 226.835],
  ["M9", 242.500, 30.835], ["M9", 242.500, 34.835], ["M9", 242.500, 38.835], ["M9", 242.500, 42.835], ["M9", 242.500, 46.835],
  ["M9", 242.500, 75.835], ["M9", 242.500, 79.835], ["M9", 242.500, 83.835], ["M9", 242.500, 87.835], ["M9", 242.500, 91.835],
  ["M9", 242.500, 120.835], ["M9", 242.500, 124.835], ["M9", 242.500, 128.835], ["M9", 242.500, 132.835], ["M9", 242.500, 136.835],
  ["M9", 242.500, 165.835], ["M9", 242.500, 169.835], ["M9", 242.500, 173.835], ["M9", 242.500, 177.835], ["M9", 242.500, 181.835],
  ["M9", 242.500, 210.835], ["M9", 242.500, 214.835], ["M9", 242.500, 218.835], ["M9", 242.500, 222.835], ["M9", 242.500, 226.835],
  ["M9", 292.500, 30.835], ["M9", 292.500, 34.835], ["M9", 292.500, 38.835], ["M9", 292.500, 42.835], ["M9", 292.500, 46.835],
  ["M9", 292.500, 75.835], ["M9", 292.500, 79.835], ["M9", 292.500, 83.835], ["M9", 292.500, 87.835], ["M9", 292.500, 91.835],
  ["M9", 292.500, 120.835], ["M9", 292.500, 124.835], ["M9", 292.500, 128.835], ["M9", 292.500, 132.835], ["M9", 292.500, 136.835],
  ["M9", 292.500, 165.835], ["M9", 292.500, 169.835], ["M9", 292.500, 173.835], ["M9", 292.500, 177.835], ["M9", 292.500, 181.835],
  ["M9", 292.500, 210.835], ["M9", 292.500, 214.835], ["M9", 292.500, 218.835], ["M9", 292.500, 222.835], ["M9", 292.500, 226.835],
  ["M9", 342.500, 30.835], ["M9", 342.500, 34.835], ["M9", 342.500, 38.835], ["M9", 342.500, 42.835], ["M9", 342.500, 46.835],
  ["M9", 342.500, 75.835], ["M9", 342.500, 79.835], ["M9", 342.500, 83.835], ["M9", 342.500, 87.835], ["M9", 342.500, 91.835],
  ["M9", 342.500, 120.835], ["M9", 342.500, 124.835], ["M9", 342.500, 128.835], ["M9", 342.500, 132.835], ["M9", 342.500, 136.835],
  ["M9", 342.500, 165.835], ["M9", 342.500, 169.835], ["M9", 342.500, 173.835], ["M9", 342.500, 177.835], ["M9", 342.500, 181.835],
  ["M9", 342.500, 210.835], ["M9", 342.500, 214.835], ["M9", 342.500, 218.835], ["M9", 342.500, 222.835], ["M9", 342.500, 226.835],
  ["M9", 392.500, 30.835], ["M9", 392.500, 34.835], ["M9", 392.500, 38.835], ["M9", 392.500, 42.835], ["M9", 392.500, 46.835],
  ["M9", 392.500, 75.835], ["M9", 392.500, 79.835], ["M9", 392.500, 83.835], ["M9", 392.500, 87.835], ["M9", 392.500, 91.835],
  ["M9", 392.500, 120.835], ["M9", 392.500, 124.835], ["M9", 392.500, 128.835], ["M9", 392.500, 132.835], ["M9", 392.500, 136.835],
  ["M9", 392.500, 165.835], ["M9", 392.500, 169.835], ["M9", 392.500, 173.835], ["M9", 392.500, 177.835], ["M9", 392.500, 181.835],
  ["M9", 392.500, 210.835], ["M9", 392.500, 214.835], ["M9", 392.500, 218.835], ["M9", 392.500, 222.835], ["M9", 392.500, 226.835],
  ["M9", 442.500, 30.835], ["M9", 442.500, 34.835], ["M9", 442.500, 38.835], ["M9", 442.500, 42.835], ["M9", 442.500, 46.835],
  ["M9", 442.500, 75.835], ["M9", 442.500, 79.835], ["M9", 442.500, 83.835], ["M9", 442.500, 87.835], ["M9", 442.500, 91.835],
  ["M9", 442.500, 120.835], ["M9", 442.500, 124.835], ["M9", 442.500, 128.835], ["M9", 442.500, 132.835], ["M9", 442.500, 136.835],
  ["M9", 442.500, 165.835], ["M9", 442.500, 169.835], ["M9", 442.500, 173.835], ["M9", 442.500, 177.835], ["M9", 442.500, 181.835],
  ["M9", 442.500, 210.835], ["M9", 442.500, 214.835], ["M9", 442.500, 218.835], ["M9", 442.500, 222.835], ["M9", 442.500, 226.835],
]

[[mode]]
name = "func"
sdc = ["constraints/ntb_cluster/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ntb_cluster/shift.sdc"]

# The chain outputs carry nothing in func mode. The constraints time them as west-edge outputs all the same, so
# that no endpoint is open: chains 0 to 14 against clk, chain 15 against apb_pclk like the APB outputs.
[[timing.port]]
name = ["scan_out[0]", "scan_out[1]", "scan_out[2]", "scan_out[3]", "scan_out[4]", "scan_out[5]", "scan_out[6]", "scan_out[7]", "scan_out[8]", "scan_out[9]", "scan_out[10]", "scan_out[11]", "scan_out[12]", "scan_out[13]", "scan_out[14]"]
modes = ["func"]
output_ns = [0.0, 0.300]

[[timing.port]]
name = ["scan_out[15]"]
modes = ["func"]
output_ns = [0.0, 4.0]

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
report = "build/ntb_port/signoff/report.json"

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
