# Sualocin-FDE top level: sign-off configuration of stepping A
# the bumps that feed the mesh come from scripts/bump_sources.py
include = ["signoff/fde.limits.toml", "signoff/fde_power.toml", "signoff/fde_common.toml"]
design = "design.json"

[files]
synth = "build/flow/fde/synth/synth.v"
def = "build/flow/fde/final.def"
gds = "build/flow/fde/final.gds"

# The bench's runs past the twelve of design.json: the tag ring at its limit and the resets at their edges
[[extra_bench]]
top = "fde_tb"
files = ["tb/fde_model.sv", "tb/fde_cases.sv", "tb/fde_unit_checks.sv", "tb/fde_tb.sv"]
plusargs = ["+test=tag_ring +seed=10", "+test=reset_edges +seed=11", "+test=random_start +seed=12 +resets_apart=bus_first",
  "+test=random_start +seed=13 +resets_apart=core_first"]
