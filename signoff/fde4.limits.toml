# Sualocin-FDE four-bank derivative, top level: limits of the specification
kind = "block"
kit = "asap7"
# ceiling: twice the planned 24,220 cells of the top's own logic at four banks
cells = 48440

[timing]

# func: core clock and the AXI4-Lite clock divided from it
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.714
uncertainty_ns = [0.008, 0.021]

[[timing.clock]]
name = "bus_clk"
modes = ["func"]
period_ns = 1.428
uncertainty_ns = [0.008, 0.021]

# shift: every clock at 100 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.021]

# func: port budgets by interface
[[timing.port]]
name = "pix_*"
modes = ["func"]
input_ns = [0.0, 0.285]
output_ns = [0.0, 0.285]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "load_*"
modes = ["func"]
input_ns = [0.0, 0.357]
output_ns = [0.0, 0.357]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "dfct_*"
modes = ["func"]
input_ns = [0.0, 0.321]
output_ns = [0.0, 0.321]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "csr_*"
modes = ["func"]
input_ns = [0.0, 0.714]
output_ns = [0.0, 0.714]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# func: resets, scan ports and clocks, half the core period
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.357]
output_ns = [0.0, 0.357]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# shift: every port, half the shift period
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[limits]
# 3% per rail in all: 2.0% for the top, 1.0% for each bank
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram_256x64 = 0.9

# line rate within a swath, 680,000 lines of 16,384 pixels a second
[[goal]]
figure = "bench_line_rate_klps"
min = 680.0

