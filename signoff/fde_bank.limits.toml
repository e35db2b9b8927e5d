# Sualocin-FDE match bank: limits of the specification
kind = "block"
kit = "asap7"
# ceiling: twice the planned 2,500 cells of one bank
cells = 5000

[timing]

# func: core clock
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.714
uncertainty_ns = [0.008, 0.021]

# shift: 100 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.021]

[limits]
# 3% per rail in all: 1.0% for each bank, 2.0% for the top
ir_drop_pct = 1.0

[routing]
top_layer = "M7"

[power]
macro_mw.fakeram_256x128 = 1.4
macro_mw.fakeregfile_32x46 = 0.3
