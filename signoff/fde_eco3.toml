# Sualocin-FDE top level: sign-off configuration of ECO 3, the backpressure interrupt and revision 3, made on stepping B's routed top in metal and via layers only; this is stepping B1
# The sources are stepping B's with the patch of ECO 3 applied by make, and the bank's views are stepping A's.
include = ["signoff/fde.limits.toml", "signoff/fde_power.toml", "signoff/fde_common.toml"]
design = "build/eco/eco3/design.json"

# The bench's runs past the twelve of the design description, with the interrupt of ECO 3
[[extra_bench]]
top = "fde_tb"
files = ["build/eco/eco3/sources/tb/fde_model.sv", "build/eco/eco3/sources/tb/fde_cases.sv",
  "build/eco/eco3/sources/tb/fde_unit_checks.sv", "build/eco/eco3/sources/tb/fde_tb.sv"]
plusargs = ["+test=irq_backpressure +seed=14", "+test=tag_ring +seed=10", "+test=reset_edges +seed=11",
  "+test=random_start +seed=12 +resets_apart=bus_first", "+test=random_start +seed=13 +resets_apart=core_first"]
