# Sualocin-FDE four-bank derivative: sign-off configuration
# The sources are stepping B1's with the derivative's top rtl/fde4.sv, and the banks are the released fde_bank. The
# bumps that feed the mesh come from scripts/bump_sources.py with the derivative's settings.
include = ["signoff/fde4.limits.toml", "signoff/fde4_power.toml", "signoff/fde_common.toml"]
design = "build/eco/fde4/design.json"

[files]
synth = "build/flow/fde4/synth/synth.v"
def = "build/flow/fde4/final.def"
gds = "build/flow/fde4/final.gds"

# The bench's runs past the twelve of the design description: those of stepping B1 and the pairs of lookups that share
# a bank at four banks. The bench's FDE_TOP is given again, since these runs do not take the description's defines.
[[extra_bench]]
top = "fde_tb"
files = ["build/eco/fde4/sources/tb/fde_model.sv", "build/eco/fde4/sources/tb/fde_cases.sv",
  "build/eco/fde4/sources/tb/fde_unit_checks.sv", "build/eco/fde4/sources/tb/fde_tb.sv"]
defines = {FDE_TOP = "fde4"}
plusargs = ["+test=irq_backpressure +seed=14", "+test=bank_pairs +seed=15", "+test=tag_ring +seed=10",
  "+test=reset_edges +seed=11", "+test=random_start +seed=12 +resets_apart=bus_first",
  "+test=random_start +seed=13 +resets_apart=core_first"]
