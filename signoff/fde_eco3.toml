# Sualocin-FDE top level: sign-off configuration of ECO 3, the backpressure interrupt and revision 3, made on stepping B's routed top in metal and via layers only; this is stepping B1
# The sources are stepping B's with the patch of ECO 3 applied by make, and the bank's views are stepping A's.
include = ["signoff/fde.limits.toml", "signoff/fde_power.toml", "signoff/fde_common.toml"]
design = "build/eco/eco3/design.json"
