# Sualocin-FDE top level: sign-off configuration
include = "signoff/fde.limits.toml"
design = "design.json"

[files]
synth = "build/flow/fde/synth/synth.v"
def = "build/flow/fde/final.def"
gds = "build/flow/fde/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/fde_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fde_shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_32x46"
model = ["models/fakeregfile_32x46.sv"]

# the hardened match bank
[[macro]]
name = "fde_bank"
lef = "build/flow/fde_bank/fde_bank.lef"
gds = "build/flow/fde_bank/final.gds"
lib = { slow = "build/flow/fde_bank/fde_bank_SS.lib", typical = "build/flow/fde_bank/fde_bank_TT.lib", fast = "build/flow/fde_bank/fde_bank_FF.lib" }
