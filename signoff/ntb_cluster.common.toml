# Bump feed points, as flow/ntb_cluster/pdn.tcl writes them to build/ntb_cluster/floorplan/bump_sources.toml:
# each bump of a rail on a 50 um grid is taken as five points along its M9 strap across the 16 um pad.
[power]
sources.VDD = [
  ["M9", 11.250, 3.475], ["M9", 11.250, 7.475], ["M9", 11.250, 11.475], ["M9", 11.250, 15.475], ["M9", 11.250, 19.475],
  ["M9", 11.250, 48.475], ["M9", 11.250, 52.475], ["M9", 11.250, 56.475], ["M9", 11.250, 60.475], ["M9", 11.250, 64.475],
  ["M9", 11.250, 93.475], ["M9", 11.250, 97.475], ["M9", 11.250, 101.475], ["M9", 11.250, 105.475], ["M9", 11.250, 109.475],
  ["M9", 11.250, 138.475], ["M9", 11.250, 142.475], ["M9", 11.250, 146.475], ["M9", 11.250, 150.475], ["M9", 11.250, 154.475],
  ["M9", 11.250, 183.475], ["M9", 11.250, 187.475], ["M9", 11.250, 191.475], ["M9", 11.250, 195.475], ["M9", 11.250, 199.475],
  ["M9", 61.250, 3.475], ["M9", 61.250, 7.475], ["M9", 61.250, 11.475], ["M9", 61.250, 15.475], ["M9", 61.250, 19.475],
  ["M9", 61.250, 48.475], ["M9", 61.250, 52.475], ["M9", 61.250, 56.475], ["M9", 61.250, 60.475], ["M9", 61.250, 64.475],
  ["M9", 61.250, 93.475], ["M9", 61.250, 97.475], ["M9", 61.250, 101.475], ["M9", 61.250, 105.475], ["M9", 61.250, 109.475],
  ["M9", 61.250, 138.475], ["M9", 61.250, 142.475], ["M9", 61.250, 146.475], ["M9", 61.250, 150.475], ["M9", 61.250, 154.475],
  ["M9", 61.250, 183.475], ["M9", 61.250, 187.475], ["M9", 61.250, 191.475], ["M9", 61.250, 195.475], ["M9", 61.250, 199.475],
  ["M9", 111.250, 3.475], ["M9", 111.250, 7.475], ["M9", 111.250, 11.475], ["M9", 111.250, 15.475], ["M9", 111.250, 19.475],
  ["M9", 111.250, 48.475], ["M9", 111.250, 52.475], ["M9", 111.250, 56.475], ["M9", 111.250, 60.475], ["M9", 111.250, 64.475],
  ["M9", 111.250, 93.475], ["M9", 111.250, 97.475], ["M9", 111.250, 101.475], ["M9", 111.250, 105.475], ["M9", 111.250, 109.475],
  ["M9", 111.250, 138.475], ["M9", 111.250, 142.475], ["M9", 111.250, 146.475], ["M9", 111.250, 150.475], ["M9", 111.250, 154.475],
  ["M9", 111.250, 183.475], ["M9", 111.250, 187.475], ["M9", 111.250, 191.475], ["M9", 111.250, 195.475], ["M9", 111.250, 199.475],
  ["M9", 161.250, 3.475], ["M9", 161.250, 7.475], ["M9", 161.250, 11.475], ["M9", 161.250, 15.475], ["M9", 161.250, 19.475],
  ["M9", 161.250, 48.475], ["M9", 161.250, 52.475], ["M9", 161.250, 56.475], ["M9", 161.250, 60.475], ["M9", 161.250, 64.475],
  ["M9", 161.250, 93.475], ["M9", 161.250, 97.475], ["M9", 161.250, 101.475], ["M9", 161.250, 105.475], ["M9", 161.250, 109.475],
  ["M9", 161.250, 138.475], ["M9", 161.250, 142.475], ["M9", 161.250, 146.475], ["M9", 161.250, 150.475], ["M9", 161.250, 154.475],
  ["M9", 161.250, 183.475], ["M9", 161.250, 187.475], ["M9", 161.250, 191.475], ["M9", 161.250, 195.475], ["M9", 161.250, 199.475],
  ["M9", 211.250, 3.475], ["M9", 211.250, 7.475], ["M9", 211.250, 11.475], ["M9", 211.250, 15.475], ["M9", 211.250, 19.475],
  ["M9", 211.250, 48.475], ["M9", 211.250, 52.475], ["M9", 211.250, 56.475], ["M9", 211.250, 60.475], ["M9", 211.250, 64.475],
  ["M9", 211.250, 93.475], ["M9", 211.250, 97.475], ["M9", 211.250, 101.475], ["M9", 211.250, 105.475], ["M9", 211.250, 109.475],
  ["M9", 211.250, 138.475], ["M9", 211.250, 142.475], ["M9", 211.250, 146.475], ["M9", 211.250, 150.475], ["M9", 211.250, 154.475],
  ["M9", 211.250, 183.475], ["M9", 211.250, 187.475], ["M9", 211.250, 191.475], ["M9", 211.250, 195.475], ["M9", 211.250, 199.475],
  ["M9", 261.250, 3.475], ["M9", 261.250, 7.475], ["M9", 261.250, 11.475], ["M9", 261.250, 15.475], ["M9", 261.250, 19.475],
  ["M9", 261.250, 48.475], ["M9", 261.250, 52.475], ["M9", 261.250, 56.475], ["M9", 261.250, 60.475], ["M9", 261.250, 64.475],
  ["M9", 261.250, 93.475], ["M9", 261.250, 97.475], ["M9", 261.250, 101.475], ["M9", 261.250, 105.475], ["M9", 261.250, 109.475],
  ["M9", 261.250, 138.475], ["M9", 261.250, 142.475], ["M9", 261.250, 146.475], ["M9", 261.250, 150.475], ["M9", 261.250, 154.475],
  ["M9", 261.250, 183.475], ["M9", 261.250, 187.475], ["M9", 261.250, 191.475], ["M9", 261.250, 195.475], ["M9", 261.250, 199.475],
  ["M9", 311.250, 3.475], ["M9", 311.250, 7.475], ["M9", 311.250, 11.475], ["M9", 311.250, 15.475], ["M9", 311.250, 19.475],
  ["M9", 311.250, 48.475], ["M9", 311.250, 52.475], ["M9", 311.250, 56.475], ["M9", 311.250, 60.475], ["M9", 311.250, 64.475],
  ["M9", 311.250, 93.475], ["M9", 311.250, 97.475], ["M9", 311.250, 101.475], ["M9", 311.250, 105.475], ["M9", 311.250, 109.475],
  ["M9", 311.250, 138.475], ["M9", 311.250, 142.475], ["M9", 311.250, 146.475], ["M9", 311.250, 150.475], ["M9", 311.250, 154.475],
  ["M9", 311.250, 183.475], ["M9", 311.250, 187.475], ["M9", 311.250, 191.475], ["M9", 311.250, 195.475], ["M9", 311.250, 199.475],
  ["M9", 361.250, 3.475], ["M9", 361.250, 7.475], ["M9", 361.250, 11.475], ["M9", 361.250, 15.475], ["M9", 361.250, 19.475],
  ["M9", 361.250, 48.475], ["M9", 361.250, 52.475], ["M9", 361.250, 56.475], ["M9", 361.250, 60.475], ["M9", 361.250, 64.475],
  ["M9", 361.250, 93.475], ["M9", 361.250, 97.475], ["M9", 361.250, 101.475], ["M9", 361.250, 105.475], ["M9", 361.250, 109.475],
  ["M9", 361.250, 138.475], ["M9", 361.250, 142.475], ["M9", 361.250, 146.475], ["M9", 361.250, 150.475], ["M9", 361.250, 154.475],
  ["M9", 361.250, 183.475], ["M9", 361.250, 187.475], ["M9", 361.250, 191.475], ["M9", 361.250, 195.475], ["M9", 361.250, 199.475],
  ["M9", 411.250, 3.475], ["M9", 411.250, 7.475], ["M9", 411.250, 11.475], ["M9", 411.250, 15.475], ["M9", 411.250, 19.475],
  ["M9", 411.250, 48.475], ["M9", 411.250, 52.475], ["M9", 411.250, 56.475], ["M9", 411.250, 60.475], ["M9", 411.250, 64.475],
  ["M9", 411.250, 93.475], ["M9", 411.250, 97.475], ["M9", 411.250, 101.475], ["M9", 411.250, 105.475], ["M9", 411.250, 109.475],
  ["M9", 411.250, 138.475], ["M9", 411.250, 142.475], ["M9", 411.250, 146.475], ["M9", 411.250, 150.475], ["M9", 411.250, 154.475],
  ["M9", 411.250, 183.475], ["M9", 411.250, 187.475], ["M9", 411.250, 191.475], ["M9", 411.250, 195.475], ["M9", 411.250, 199.475],
]
sources.VSS = [
  ["M9", 42.500, 25.975], ["M9", 42.500, 29.975], ["M9", 42.500, 33.975], ["M9", 42.500, 37.975], ["M9", 42.500, 41.975],
  ["M9", 42.500, 70.975], ["M9", 42.500, 74.975], ["M9", 42.500, 78.975], ["M9", 42.500, 82.975], ["M9", 42.500, 86.975],
  ["M9", 42.500, 115.975], ["M9", 42.500, 119.975], ["M9", 42.500, 123.975], ["M9", 42.500, 127.975], ["M9", 42.500, 131.975],
  ["M9", 42.500, 160.975], ["M9", 42.500, 164.975], ["M9", 42.500, 168.975], ["M9", 42.500, 172.975], ["M9", 42.500, 176.975],
  ["M9", 42.500, 205.975], ["M9", 42.500, 209.975], ["M9", 42.500, 213.975], ["M9", 42.500, 217.975], ["M9", 42.500, 221.975],
  ["M9", 92.500, 25.975], ["M9", 92.500, 29.975], ["M9", 92.500, 33.975], ["M9", 92.500, 37.975], ["M9", 92.500, 41.975],
  ["M9", 92.500, 70.975], ["M9", 92.500, 74.975], ["M9", 92.500, 78.975], ["M9", 92.500, 82.975], ["M9", 92.500, 86.975],
  ["M9", 92.500, 115.975], ["M9", 92.500, 119.975], ["M9", 92.500, 123.975], ["M9", 92.500, 127.975], ["M9", 92.500, 131.975],
  ["M9", 92.500, 160.975], ["M9", 92.500, 164.975], ["M9", 92.500, 168.975], ["M9", 92.500, 172.975], ["M9", 92.500, 176.975],
  ["M9", 92.500, 205.975], ["M9", 92.500, 209.975], ["M9", 92.500, 213.975], ["M9", 92.500, 217.975], ["M9", 92.500, 221.975],
  ["M9", 142.500, 25.975], ["M9", 142.500, 29.975], ["M9", 142.500, 33.975], ["M9", 142.500, 37.975], ["M9", 142.500, 41.975],
  ["M9", 142.500, 70.975], ["M9", 142.500, 74.975], ["M9", 142.500, 78.975], ["M9", 142.500, 82.975], ["M9", 142.500, 86.975],
  ["M9", 142.500, 115.975], ["M9", 142.500, 119.975], ["M9", 142.500, 123.975], ["M9", 142.500, 127.975], ["M9", 142.500, 131.975],
  ["M9", 142.500, 160.975], ["M9", 142.500, 164.975], ["M9", 142.500, 168.975], ["M9", 142.500, 172.975], ["M9", 142.500, 176.975],
  ["M9", 142.500, 205.975], ["M9", 142.500, 209.975], ["M9", 142.500, 213.975], ["M9", 142.500, 217.975], ["M9", 142.500, 221.975],
  ["M9", 192.500, 25.975], ["M9", 192.500, 29.975], ["M9", 192.500, 33.975], ["M9", 192.500, 37.975], ["M9", 192.500, 41.975],
  ["M9", 192.500, 70.975], ["M9", 192.500, 74.975], ["M9", 192.500, 78.975], ["M9", 192.500, 82.975], ["M9", 192.500, 86.975],
  ["M9", 192.500, 115.975], ["M9", 192.500, 119.975], ["M9", 192.500, 123.975], ["M9", 192.500, 127.975], ["M9", 192.500, 131.975],
  ["M9", 192.500, 160.975], ["M9", 192.500, 164.975], ["M9", 192.500, 168.975], ["M9", 192.500, 172.975], ["M9", 192.500, 176.975],
  ["M9", 192.500, 205.975], ["M9", 192.500, 209.975], ["M9", 192.500, 213.975], ["M9", 192.500, 217.975], ["M9", 192.500, 221.975],
  ["M9", 242.500, 25.975], ["M9", 242.500, 29.975], ["M9", 242.500, 33.975], ["M9", 242.500, 37.975], ["M9", 242.500, 41.975],
  ["M9", 242.500, 70.975], ["M9", 242.500, 74.975], ["M9", 242.500, 78.975], ["M9", 242.500, 82.975], ["M9", 242.500, 86.975],
  ["M9", 242.500, 115.975], ["M9", 242.500, 119.975], ["M9", 242.500, 123.975], ["M9", 242.500, 127.975], ["M9", 242.500, 131.975],
  ["M9", 242.500, 160.975], ["M9", 242.500, 164.975], ["M9", 242.500, 168.975], ["M9", 242.500, 172.975], ["M9", 242.500, 176.975],
  ["M9", 242.500, 205.975], ["M9", 242.500, 209.975], ["M9", 242.500, 213.975], ["M9", 242.500, 217.975], ["M9", 242.500, 221.975],
  ["M9", 292.500, 25.975], ["M9", 292.500, 29.975], ["M9", 292.500, 33.975], ["M9", 292.500, 37.975], ["M9", 292.500, 41.975],
  ["M9", 292.500, 70.975], ["M9", 292.500, 74.975], ["M9", 292.500, 78.975], ["M9", 292.500, 82.975], ["M9", 292.500, 86.975],
  ["M9", 292.500, 115.975], ["M9", 292.500, 119.975], ["M9", 292.500, 123.975], ["M9", 292.500, 127.975], ["M9", 292.500, 131.975],
  ["M9", 292.500, 160.975], ["M9", 292.500, 164.975], ["M9", 292.500, 168.975], ["M9", 292.500, 172.975], ["M9", 292.500, 176.975],
  ["M9", 292.500, 205.975], ["M9", 292.500, 209.975], ["M9", 292.500, 213.975], ["M9", 292.500, 217.975], ["M9", 292.500, 221.975],
  ["M9", 342.500, 25.975], ["M9", 342.500, 29.975], ["M9", 342.500, 33.975], ["M9", 342.500, 37.975], ["M9", 342.500, 41.975],
  ["M9", 342.500, 70.975], ["M9", 342.500, 74.975], ["M9", 342.500, 78.975], ["M9", 342.500, 82.975], ["M9", 342.500, 86.975],
  ["M9", 342.500, 115.975], ["M9", 342.500, 119.975], ["M9", 342.500, 123.975], ["M9", 342.500, 127.975], ["M9", 342.500, 131.975],
  ["M9", 342.500, 160.975], ["M9", 342.500, 164.975], ["M9", 342.500, 168.975], ["M9", 342.500, 172.975], ["M9", 342.500, 176.975],
  ["M9", 342.500, 205.975], ["M9", 342.500, 209.975], ["M9", 342.500, 213.975], ["M9", 342.500, 217.975], ["M9", 342.500, 221.975],
  ["M9", 392.500, 25.975], ["M9", 392.500, 29.975], ["M9", 392.500, 33.975], ["M9", 392.500, 37.975], ["M9", 392.500, 41.975],
  ["M9", 392.500, 70.975], ["M9", 392.500, 74.975], ["M9", 392.500, 78.975], ["M9", 392.500, 82.975], ["M9", 392.500, 86.975],
  ["M9", 392.500, 115.975], ["M9", 392.500, 119.975], ["M9", 392.500, 123.975], ["M9", 392.500, 127.975], ["M9", 392.500, 131.975],
  ["M9", 392.500, 160.975], ["M9", 392.500, 164.975], ["M9", 392.500, 168.975], ["M9", 392.500, 172.975], ["M9", 392.500, 176.975],
  ["M9", 392.500, 205.975], ["M9", 392.500, 209.975], ["M9", 392.500, 213.975], ["M9", 392.500, 217.975], ["M9", 392.500, 221.975],
  ["M9", 442.500, 25.975], ["M9", 442.500, 29.975], ["M9", 442.500, 33.975], ["M9", 442.500, 37.975], ["M9", 442.500, 41.975],
  ["M9", 442.500, 70.975], ["M9", 442.500, 74.975], ["M9", 442.500, 78.975], ["M9", 442.500, 82.975], ["M9", 442.500, 86.975],
  ["M9", 442.500, 115.975], ["M9", 442.500, 119.975], ["M9", 442.500, 123.975], ["M9", 442.500, 127.975], ["M9", 442.500, 131.975],
  ["M9", 442.500, 160.975], ["M9", 442.500, 164.975], ["M9", 442.500, 168.975], ["M9", 442.500, 172.975], ["M9", 442.500, 176.975],
  ["M9", 442.500, 205.975], ["M9", 442.500, 209.975], ["M9", 442.500, 213.975], ["M9", 442.500, 217.975], ["M9", 442.500, 221.975],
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
