# ntb_cluster: the top, with four ntb_port partitions, the walker, descriptor and requester-ID memories and the APB registers; the 1.2 GHz speed grade of the base revision
kind = "block"
kit = "asap7"
cells = 30000                  # twice the top's own 15,000-cell estimate; size allows 1.5 times this

[limits]
ir_drop_pct = 2.25             # the top's share of the 3% per rail; each partition holds 0.75%

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
corner = "SS"
macro_mw = { fakeram_256x128 = 3.0, fakeram7_256x32 = 1.0 }

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.8333             # 1.2 GHz speed grade
uncertainty_ns = [0.010, 0.027]

[[timing.clock]]
name = ["apb_pclk"]
modes = ["func"]
period_ns = 10.0               # 100 MHz, asynchronous to clk
uncertainty_ns = [0.010, 0.027]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0               # scan shift at 100 MHz
uncertainty_ns = [0.010, 0.027]

[[timing.port]]
name = ["ing*"]
modes = ["func"]
input_ns = [0.0, 0.310]
output_ns = [0.0, 0.310]

[[timing.port]]
name = ["egr*", "crd*"]
modes = ["func"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.445]

[[timing.port]]
name = ["apb_*"]
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

[[goal]]
figure = "bench_sustained_beats_per_cycle"
min = 1.0

# outline with the partitions at 54% utilization: 452.3 um wide, the partition's height plus the 32.9 um strips
[[goal]]
figure = "die_area_um2"
max = 104830
