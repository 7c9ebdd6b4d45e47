kind = "block"
kit = "asap7"
cells = 100000

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.943
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

[[timing.port]]
name = ["noc*"]
modes = ["func"]
input_ns = [0.0, 0.510]
output_ns = [0.0, 0.500]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = ["pc*"]
modes = ["func"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.360]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 2.0

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "M7"

[power]
macro_mw = { fakeram_256x128 = 3.0, fakeram7_64x256 = 3.0, fakeram7_64x28 = 1.0 }

[[goal]]
figure = "bench_pc_beats_per_kcycle"
min = 1000

# outline of the mended RTL (revision 87f7401): die 375.84 x 235.44 um, core at 48% starting utilization
[[goal]]
figure = "die_area_um2"
max = 88488
