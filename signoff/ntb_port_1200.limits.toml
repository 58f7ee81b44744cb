# ntb_port: the NTB port partition, hardened once and placed four times; the 1.2 GHz speed grade of the base revision
kind = "block"
kit = "asap7"
cells = 48000                  # twice the 24,000-cell estimate; size allows 1.5 times this

[limits]
ir_drop_pct = 0.75             # the partition's share of the 3% per rail; the top holds 2.25%

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
corner = "SS"
macro_mw = { fakeram_256x128 = 3.0, fakeram7_64x256 = 2.5 }

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.8333             # 1.2 GHz speed grade
uncertainty_ns = [0.010, 0.027]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0               # scan shift at 100 MHz
uncertainty_ns = [0.010, 0.027]

[[goal]]
figure = "bench_sustained_beats_per_cycle"
min = 1.0

# outline at 54% utilization: 5,262 um2 of routed cells and taps at RTL freeze over 0.54, beside 7,174 um2 of SRAMs
[[goal]]
figure = "die_area_um2"
max = 16920
