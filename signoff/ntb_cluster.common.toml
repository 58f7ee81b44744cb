# Bump feed points, as flow/ntb_cluster/pdn.tcl writes them to build/ntb_cluster/floorplan/bump_sources.toml:
# each bump of a rail on a 50 um grid is taken as five points along its M9 strap across the 16 um pad.
[power]
sources.VDD = [
  ["M9", 11.250, 5.635], ["M9", 11.250, 9.635], ["M9", 11.250, 13.635], ["M9", 11.250, 17.635], ["M9", 11.250, 21.635],
  ["M9", 11.250, 50.635], ["M9", 11.250, 54.635], ["M9", 11.250, 58.635], ["M9", 11.250, 62.635], ["M9", 11.250, 66.635],
  ["M9", 11.250, 95.635], ["M9", 11.250, 99.635], ["M9", 11.250, 103.635], ["M9", 11.250, 107.635], ["M9", 11.250, 111.635],
  ["M9", 11.250, 140.635], ["M9", 11.250, 144.635], ["M9", 11.250, 148.635], ["M9", 11.250, 152.635], ["M9", 11.250, 156.635],
  ["M9", 11.250, 185.635], ["M9", 11.250, 189.635], ["M9", 11.250, 193.635], ["M9", 11.250, 197.635], ["M9", 11.250, 201.635],
  ["M9", 61.250, 5.635], ["M9", 61.250, 9.635], ["M9", 61.250, 13.635], ["M9", 61.250, 17.635], ["M9", 61.250, 21.635],
  ["M9", 61.250, 50.635], ["M9", 61.250, 54.635], ["M9", 61.250, 58.635], ["M9", 61.250, 62.635], ["M9", 61.250, 66.635],
  ["M9", 61.250, 95.635], ["M9", 61.250, 99.635], ["M9", 61.250, 103.635], ["M9", 61.250, 107.635], ["M9", 61.250, 111.635],
  ["M9", 61.250, 140.635], ["M9", 61.250, 144.635], ["M9", 61.250, 148.635], ["M9", 61.250, 152.635], ["M9", 61.250, 156.635],
  ["M9", 61.250, 185.635], ["M9", 61.250, 189.635], ["M9", 61.250, 193.635], ["M9", 61.250, 197.635], ["M9", 61.250, 201.635],
  ["M9", 111.250, 5.635], ["M9", 111.250, 9.635], ["M9", 111.250, 13.635], ["M9", 111.250, 17.635], ["M9", 111.250, 21.635],
  ["M9", 111.250, 50.635], ["M9", 111.250, 54.635], ["M9", 111.250, 58.635], ["M9", 111.250, 62.635], ["M9", 111.250, 66.635],
  ["M9", 111.250, 95.635], ["M9", 111.250, 99.635], ["M9", 111.250, 103.635], ["M9", 111.250, 107.635], ["M9", 111.250, 111.635],
  ["M9", 111.250, 140.635], ["M9", 111.250, 144.635], ["M9", 111.250, 148.635], ["M9", 111.250, 152.635], ["M9", 111.250, 156.635],
  ["M9", 111.250, 185.635], ["M9", 111.250, 189.635], ["M9", 111.250, 193.635], ["M9", 111.250, 197.635], ["M9", 111.250, 201.635],
  ["M9", 161.250, 5.635], ["M9", 161.250, 9.635], ["M9", 161.250, 13.635], ["M9", 161.250, 17.635], ["M9", 161.250, 21.635],
  ["M9", 161.250, 50.635], ["M9", 161.250, 54.635], ["M9", 161.250, 58.635], ["M9", 161.250, 62.635], ["M9", 161.250, 66.635],
  ["M9", 161.250, 95.635], ["M9", 161.250, 99.635], ["M9", 161.250, 103.635], ["M9", 161.250, 107.635], ["M9", 161.250, 111.635],
  ["M9", 161.250, 140.635], ["M9", 161.250, 144.635], ["M9", 161.250, 148.635], ["M9", 161.250, 152.635], ["M9", 161.250, 156.635],
  ["M9", 161.250, 185.635], ["M9", 161.250, 189.635], ["M9", 161.250, 193.635], ["M9", 161.250, 197.635], ["M9", 161.250, 201.635],
  ["M9", 211.250, 5.635], ["M9", 211.250, 9.635], ["M9", 211.250, 13.635], ["M9", 211.250, 17.635], ["M9", 211.250, 21.635],
  ["M9", 211.250, 50.635], ["M9", 211.250, 54.635], ["M9", 211.250, 58.635], ["M9", 211.250, 62.635], ["M9", 211.250, 66.635],
  ["M9", 211.250, 95.635], ["M9", 211.250, 99.635], ["M9", 211.250, 103.635], ["M9", 211.250, 107.635], ["M9", 211.250, 111.635],
  ["M9", 211.250, 140.635], ["M9", 211.250, 144.635], ["M9", 211.250, 148.635], ["M9", 211.250, 152.635], ["M9", 211.250, 156.635],
  ["M9", 211.250, 185.635], ["M9", 211.250, 189.635], ["M9", 211.250, 193.635], ["M9", 211.250, 197.635], ["M9", 211.250, 201.635],
  ["M9", 261.250, 5.635], ["M9", 261.250, 9.635], ["M9", 261.250, 13.635], ["M9", 261.250, 17.635], ["M9", 261.250, 21.635],
  ["M9", 261.250, 50.635], ["M9", 261.250, 54.635], ["M9", 261.250, 58.635], ["M9", 261.250, 62.635], ["M9", 261.250, 66.635],
  ["M9", 261.250, 95.635], ["M9", 261.250, 99.635], ["M9", 261.250, 103.635], ["M9", 261.250, 107.635], ["M9", 261.250, 111.635],
  ["M9", 261.250, 140.635], ["M9", 261.250, 144.635], ["M9", 261.250, 148.635], ["M9", 261.250, 152.635], ["M9", 261.250, 156.635],
  ["M9", 261.250, 185.635], ["M9", 261.250, 189.635], ["M9", 261.250, 193.635], ["M9", 261.250, 197.635], ["M9", 261.250, 201.635],
  ["M9", 311.250, 5.635], ["M9", 311.250, 9.635], ["M9", 311.250, 13.635], ["M9", 311.250, 17.635], ["M9", 311.250, 21.635],
  ["M9", 311.250, 50.635], ["M9", 311.250, 54.635], ["M9", 311.250, 58.635], ["M9", 311.250, 62.635], ["M9", 311.250, 66.635],
  ["M9", 311.250, 95.635], ["M9", 311.250, 99.635], ["M9", 311.250, 103.635], ["M9", 311.250, 107.635], ["M9", 311.250, 111.635],
  ["M9", 311.250, 140.635], ["M9", 311.250, 144.635], ["M9", 311.250, 148.635], ["M9", 311.250, 152.635], ["M9", 311.250, 156.635],
  ["M9", 311.250, 185.635], ["M9", 311.250, 189.635], ["M9", 311.250, 193.635], ["M9", 311.250, 197.635], ["M9", 311.250, 201.635],
  ["M9", 361.250, 5.635], ["M9", 361.250, 9.635], ["M9", 361.250, 13.635], ["M9", 361.250, 17.635], ["M9", 361.250, 21.635],
  ["M9", 361.250, 50.635], ["M9", 361.250, 54.635], ["M9", 361.250, 58.635], ["M9", 361.250, 62.635], ["M9", 361.250, 66.635],
  ["M9", 361.250, 95.635], ["M9", 361.250, 99.635], ["M9", 361.250, 103.635], ["M9", 361.250, 107.635], ["M9", 361.250, 111.635],
  ["M9", 361.250, 140.635], ["M9", 361.250, 144.635], ["M9", 361.250, 148.635], ["M9", 361.250, 152.635], ["M9", 361.250, 156.635],
  ["M9", 361.250, 185.635], ["M9", 361.250, 189.635], ["M9", 361.250, 193.635], ["M9", 361.250, 197.635], ["M9", 361.250, 201.635],
  ["M9", 411.250, 5.635], ["M9", 411.250, 9.635], ["M9", 411.250, 13.635], ["M9", 411.250, 17.635], ["M9", 411.250, 21.635],
  ["M9", 411.250, 50.635], ["M9", 411.250, 54.635], ["M9", 411.250, 58.635], ["M9", 411.250, 62.635], ["M9", 411.250, 66.635],
  ["M9", 411.250, 95.635], ["M9", 411.250, 99.635], ["M9", 411.250, 103.635], ["M9", 411.250, 107.635], ["M9", 411.250, 111.635],
  ["M9", 411.250, 140.635], ["M9", 411.250, 144.635], ["M9", 411.250, 148.635], ["M9", 411.250, 152.635], ["M9", 411.250, 156.635],
  ["M9", 411.250, 185.635], ["M9", 411.250, 189.635], ["M9", 411.250, 193.635], ["M9", 411.250, 197.635], ["M9", 411.250, 201.635],
]
sources.VSS = [
  ["M9", 42.500, 28.135], ["M9", 42.500, 32.135], ["M9", 42.500, 36.135], ["M9", 42.500, 40.135], ["M9", 42.500, 44.135],
  ["M9", 42.500, 73.135], ["M9", 42.500, 77.135], ["M9", 42.500, 81.135], ["M9", 42.500, 85.135], ["M9", 42.500, 89.135],
  ["M9", 42.500, 118.135], ["M9", 42.500, 122.135], ["M9", 42.500, 126.135], ["M9", 42.500, 130.135], ["M9", 42.500, 134.135],
  ["M9", 42.500, 163.135], ["M9", 42.500, 167.135], ["M9", 42.500, 171.135], ["M9", 42.500, 175.135], ["M9", 42.500, 179.135],
  ["M9", 42.500, 208.135], ["M9", 42.500, 212.135], ["M9", 42.500, 216.135], ["M9", 42.500, 220.135], ["M9", 42.500, 224.135],
  ["M9", 92.500, 28.135], ["M9", 92.500, 32.135], ["M9", 92.500, 36.135], ["M9", 92.500, 40.135], ["M9", 92.500, 44.135],
  ["M9", 92.500, 73.135], ["M9", 92.500, 77.135], ["M9", 92.500, 81.135], ["M9", 92.500, 85.135], ["M9", 92.500, 89.135],
  ["M9", 92.500, 118.135], ["M9", 92.500, 122.135], ["M9", 92.500, 126.135], ["M9", 92.500, 130.135], ["M9", 92.500, 134.135],
  ["M9", 92.500, 163.135], ["M9", 92.500, 167.135], ["M9", 92.500, 171.135], ["M9", 92.500, 175.135], ["M9", 92.500, 179.135],
  ["M9", 92.500, 208.135], ["M9", 92.500, 212.135], ["M9", 92.500, 216.135], ["M9", 92.500, 220.135], ["M9", 92.500, 224.135],
  ["M9", 142.500, 28.135], ["M9", 142.500, 32.135], ["M9", 142.500, 36.135], ["M9", 142.500, 40.135], ["M9", 142.500, 44.135],
  ["M9", 142.500, 73.135], ["M9", 142.500, 77.135], ["M9", 142.500, 81.135], ["M9", 142.500, 85.135], ["M9", 142.500, 89.135],
  ["M9", 142.500, 118.135], ["M9", 142.500, 122.135], ["M9", 142.500, 126.135], ["M9", 142.500, 130.135], ["M9", 142.500, 134.135],
  ["M9", 142.500, 163.135], ["M9", 142.500, 167.135], ["M9", 142.500, 171.135], ["M9", 142.500, 175.135], ["M9", 142.500, 179.135],
  ["M9", 142.500, 208.135], ["M9", 142.500, 212.135], ["M9", 142.500, 216.135], ["M9", 142.500, 220.135], ["M9", 142.500, 224.135],
  ["M9", 192.500, 28.135], ["M9", 192.500, 32.135], ["M9", 192.500, 36.135], ["M9", 192.500, 40.135], ["M9", 192.500, 44.135],
  ["M9", 192.500, 73.135], ["M9", 192.500, 77.135], ["M9", 192.500, 81.135], ["M9", 192.500, 85.135], ["M9", 192.500, 89.135],
  ["M9", 192.500, 118.135], ["M9", 192.500, 122.135], ["M9", 192.500, 126.135], ["M9", 192.500, 130.135], ["M9", 192.500, 134.135],
  ["M9", 192.500, 163.135], ["M9", 192.500, 167.135], ["M9", 192.500, 171.135], ["M9", 192.500, 175.135], ["M9", 192.500, 179.135],
  ["M9", 192.500, 208.135], ["M9", 192.500, 212.135], ["M9", 192.500, 216.135], ["M9", 192.500, 220.135], ["M9", 192.500, 224.135],
  ["M9", 242.500, 28.135], ["M9", 242.500, 32.135], ["M9", 242.500, 36.135], ["M9", 242.500, 40.135], ["M9", 242.500, 44.135],
  ["M9", 242.500, 73.135], ["M9", 242.500, 77.135], ["M9", 242.500, 81.135], ["M9", 242.500, 85.135], ["M9", 242.500, 89.135],
  ["M9", 242.500, 118.135], ["M9", 242.500, 122.135], ["M9", 242.500, 126.135], ["M9", 242.500, 130.135], ["M9", 242.500, 134.135],
  ["M9", 242.500, 163.135], ["M9", 242.500, 167.135], ["M9", 242.500, 171.135], ["M9", 242.500, 175.135], ["M9", 242.500, 179.135],
  ["M9", 242.500, 208.135], ["M9", 242.500, 212.135], ["M9", 242.500, 216.135], ["M9", 242.500, 220.135], ["M9", 242.500, 224.135],
  ["M9", 292.500, 28.135], ["M9", 292.500, 32.135], ["M9", 292.500, 36.135], ["M9", 292.500, 40.135], ["M9", 292.500, 44.135],
  ["M9", 292.500, 73.135], ["M9", 292.500, 77.135], ["M9", 292.500, 81.135], ["M9", 292.500, 85.135], ["M9", 292.500, 89.135],
  ["M9", 292.500, 118.135], ["M9", 292.500, 122.135], ["M9", 292.500, 126.135], ["M9", 292.500, 130.135], ["M9", 292.500, 134.135],
  ["M9", 292.500, 163.135], ["M9", 292.500, 167.135], ["M9", 292.500, 171.135], ["M9", 292.500, 175.135], ["M9", 292.500, 179.135],
  ["M9", 292.500, 208.135], ["M9", 292.500, 212.135], ["M9", 292.500, 216.135], ["M9", 292.500, 220.135], ["M9", 292.500, 224.135],
  ["M9", 342.500, 28.135], ["M9", 342.500, 32.135], ["M9", 342.500, 36.135], ["M9", 342.500, 40.135], ["M9", 342.500, 44.135],
  ["M9", 342.500, 73.135], ["M9", 342.500, 77.135], ["M9", 342.500, 81.135], ["M9", 342.500, 85.135], ["M9", 342.500, 89.135],
  ["M9", 342.500, 118.135], ["M9", 342.500, 122.135], ["M9", 342.500, 126.135], ["M9", 342.500, 130.135], ["M9", 342.500, 134.135],
  ["M9", 342.500, 163.135], ["M9", 342.500, 167.135], ["M9", 342.500, 171.135], ["M9", 342.500, 175.135], ["M9", 342.500, 179.135],
  ["M9", 342.500, 208.135], ["M9", 342.500, 212.135], ["M9", 342.500, 216.135], ["M9", 342.500, 220.135], ["M9", 342.500, 224.135],
  ["M9", 392.500, 28.135], ["M9", 392.500, 32.135], ["M9", 392.500, 36.135], ["M9", 392.500, 40.135], ["M9", 392.500, 44.135],
  ["M9", 392.500, 73.135], ["M9", 392.500, 77.135], ["M9", 392.500, 81.135], ["M9", 392.500, 85.135], ["M9", 392.500, 89.135],
  ["M9", 392.500, 118.135], ["M9", 392.500, 122.135], ["M9", 392.500, 126.135], ["M9", 392.500, 130.135], ["M9", 392.500, 134.135],
  ["M9", 392.500, 163.135], ["M9", 392.500, 167.135], ["M9", 392.500, 171.135], ["M9", 392.500, 175.135], ["M9", 392.500, 179.135],
  ["M9", 392.500, 208.135], ["M9", 392.500, 212.135], ["M9", 392.500, 216.135], ["M9", 392.500, 220.135], ["M9", 392.500, 224.135],
  ["M9", 442.500, 28.135], ["M9", 442.500, 32.135], ["M9", 442.500, 36.135], ["M9", 442.500, 40.135], ["M9", 442.500, 44.135],
  ["M9", 442.500, 73.135], ["M9", 442.500, 77.135], ["M9", 442.500, 81.135], ["M9", 442.500, 85.135], ["M9", 442.500, 89.135],
  ["M9", 442.500, 118.135], ["M9", 442.500, 122.135], ["M9", 442.500, 126.135], ["M9", 442.500, 130.135], ["M9", 442.500, 134.135],
  ["M9", 442.500, 163.135], ["M9", 442.500, 167.135], ["M9", 442.500, 171.135], ["M9", 442.500, 175.135], ["M9", 442.500, 179.135],
  ["M9", 442.500, 208.135], ["M9", 442.500, 212.135], ["M9", 442.500, 216.135], ["M9", 442.500, 220.135], ["M9", 442.500, 224.135],
]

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
