# Sualocin-FDE top level: sign-off configuration of ECO 2, stop threshold 3 with the sticky backpressure bit and the new revision, on ECO 1's routed top; this is stepping B
# The sources are stepping A's with the patches of eco/ applied by make, and the bank's views are stepping A's.
# The cells that the ECO changed in the start's layout are listed by the ECO stage in frozen_except.toml.
include = ["signoff/fde.limits.toml", "signoff/fde_power.toml", "signoff/fde_common.toml",
  "build/flow/eco2/frozen_except.toml"]
design = "build/eco/eco2/design.json"

[files]
synth = "build/flow/eco2/synth/synth.v"
def = "build/flow/eco2/final.def"
gds = "build/flow/eco2/final.gds"

# What the ECO keeps from the routed layout of the revision before
[frozen]
start = "build/flow/eco1/final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
layers = ["M8", "M9"]
reason = "the ECO adds its new registers as sinks of existing clock leaves, removes the gates that its patch leaves without loads, and refills the rows around its new cells; no other cell of the start moves"

# Cells added, resized and moved together, as the ECO limit counts them
[[goal]]
figure = "eco_cells_changed"
value = "cells_added + cells_resized + cells_moved"
max = 300
