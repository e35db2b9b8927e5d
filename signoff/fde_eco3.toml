# Sualocin-FDE top level: sign-off configuration of ECO 3, the backpressure interrupt and revision 3, made on stepping B's routed top in metal and via layers only; this is stepping B1
# The sources are stepping B's with the patch of ECO 3 applied by make, and the bank's views are stepping A's.
# The spare flop that the ECO takes over as a new clock sink is listed by its patch step in frozen_except.toml.
include = ["signoff/fde.limits.toml", "signoff/fde_power.toml", "signoff/fde_common.toml",
  "build/flow/eco3/frozen_except.toml"]
design = "build/eco/eco3/design.json"

[files]
synth = "build/flow/eco3/synth/synth.v"
def = "build/flow/eco3/final.def"
gds = "build/flow/eco3/final.gds"

# What the ECO keeps from stepping B's routed layout: every cell, fill and tie in place, and the wires and vias above M4
[frozen]
start = "build/flow/eco2/final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "base_layers"]
layers = ["M5", "M6", "M7", "M8", "M9", "V4", "V5", "V6", "V7", "V8"]
reason = "the ECO rewires 20 spare gates placed in stepping A, which keep their masters and places and need no entry, and the spare flop that becomes the new register joins a bus_clk leaf of the CSR registers as a new clock sink, listed under except; only wires and vias up to M4 change"

# A metal-only change: no cell added, removed, resized or moved
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# The bench's runs past the twelve of the design description, with the interrupt of ECO 3
[[extra_bench]]
top = "fde_tb"
files = ["build/eco/eco3/sources/tb/fde_model.sv", "build/eco/eco3/sources/tb/fde_cases.sv",
  "build/eco/eco3/sources/tb/fde_unit_checks.sv", "build/eco/eco3/sources/tb/fde_tb.sv"]
plusargs = ["+test=irq_backpressure +seed=14", "+test=tag_ring +seed=10", "+test=reset_edges +seed=11",
  "+test=random_start +seed=12 +resets_apart=bus_first", "+test=random_start +seed=13 +resets_apart=core_first"]
