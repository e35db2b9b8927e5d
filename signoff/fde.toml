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

# Scan is stitched in the layout: the chains drive scan_out, and each bank's scan_in leaves the RTL's tie
[[inserted]]
hold = { scan_en = 0, "fde_bank/scan_in" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched after placement, through the banks' own chains"

# lockup latches where the bus_clk segment of chain 15 meets its clk segments
[[allow]]
what = "latch"
names = ["scan_lockup_core", "scan_lockup_bus"]
reason = "lockup latches of the scan chain between the clk and bus_clk segments"

# The mesh is fed at bumps on a 50 um grid for each supply, over every other pair of M9 straps: VDD bumps from
# (9.28, 12.5) um, VSS bumps 25 um north of them. Each bump is a 16 um pad over an M9 strap of its supply, fed at three
# points 8 um apart along the strap.
[power]
sources.VDD = [
  ["M9", 9.28, 4.5], ["M9", 9.28, 12.5], ["M9", 9.28, 20.5], ["M9", 9.28, 54.5],
  ["M9", 9.28, 62.5], ["M9", 9.28, 70.5], ["M9", 9.28, 104.5], ["M9", 9.28, 112.5],
  ["M9", 9.28, 120.5], ["M9", 9.28, 154.5], ["M9", 9.28, 162.5], ["M9", 9.28, 170.5],
  ["M9", 9.28, 204.5], ["M9", 9.28, 212.5], ["M9", 9.28, 220.5], ["M9", 59.28, 4.5],
  ["M9", 59.28, 12.5], ["M9", 59.28, 20.5], ["M9", 59.28, 54.5], ["M9", 59.28, 62.5],
  ["M9", 59.28, 70.5], ["M9", 59.28, 104.5], ["M9", 59.28, 112.5], ["M9", 59.28, 120.5],
  ["M9", 59.28, 154.5], ["M9", 59.28, 162.5], ["M9", 59.28, 170.5], ["M9", 59.28, 204.5],
  ["M9", 59.28, 212.5], ["M9", 59.28, 220.5], ["M9", 109.28, 4.5], ["M9", 109.28, 12.5],
  ["M9", 109.28, 20.5], ["M9", 109.28, 54.5], ["M9", 109.28, 62.5], ["M9", 109.28, 70.5],
  ["M9", 109.28, 104.5], ["M9", 109.28, 112.5], ["M9", 109.28, 120.5], ["M9", 109.28, 154.5],
  ["M9", 109.28, 162.5], ["M9", 109.28, 170.5], ["M9", 109.28, 204.5], ["M9", 109.28, 212.5],
  ["M9", 109.28, 220.5], ["M9", 159.28, 4.5], ["M9", 159.28, 12.5], ["M9", 159.28, 20.5],
  ["M9", 159.28, 54.5], ["M9", 159.28, 62.5], ["M9", 159.28, 70.5], ["M9", 159.28, 104.5],
  ["M9", 159.28, 112.5], ["M9", 159.28, 120.5], ["M9", 159.28, 154.5], ["M9", 159.28, 162.5],
  ["M9", 159.28, 170.5], ["M9", 159.28, 204.5], ["M9", 159.28, 212.5], ["M9", 159.28, 220.5],
  ["M9", 209.28, 4.5], ["M9", 209.28, 12.5], ["M9", 209.28, 20.5], ["M9", 209.28, 54.5],
  ["M9", 209.28, 62.5], ["M9", 209.28, 70.5], ["M9", 209.28, 104.5], ["M9", 209.28, 112.5],
  ["M9", 209.28, 120.5], ["M9", 209.28, 154.5], ["M9", 209.28, 162.5], ["M9", 209.28, 170.5],
  ["M9", 209.28, 204.5], ["M9", 209.28, 212.5], ["M9", 209.28, 220.5], ["M9", 259.28, 4.5],
  ["M9", 259.28, 12.5], ["M9", 259.28, 20.5], ["M9", 259.28, 54.5], ["M9", 259.28, 62.5],
  ["M9", 259.28, 70.5], ["M9", 259.28, 104.5], ["M9", 259.28, 112.5], ["M9", 259.28, 120.5],
  ["M9", 259.28, 154.5], ["M9", 259.28, 162.5], ["M9", 259.28, 170.5], ["M9", 259.28, 204.5],
  ["M9", 259.28, 212.5], ["M9", 259.28, 220.5], ["M9", 309.28, 4.5], ["M9", 309.28, 12.5],
  ["M9", 309.28, 20.5], ["M9", 309.28, 54.5], ["M9", 309.28, 62.5], ["M9", 309.28, 70.5],
  ["M9", 309.28, 104.5], ["M9", 309.28, 112.5], ["M9", 309.28, 120.5], ["M9", 309.28, 154.5],
  ["M9", 309.28, 162.5], ["M9", 309.28, 170.5], ["M9", 309.28, 204.5], ["M9", 309.28, 212.5],
  ["M9", 309.28, 220.5], ["M9", 359.28, 4.5], ["M9", 359.28, 12.5], ["M9", 359.28, 20.5],
  ["M9", 359.28, 54.5], ["M9", 359.28, 62.5], ["M9", 359.28, 70.5], ["M9", 359.28, 104.5],
  ["M9", 359.28, 112.5], ["M9", 359.28, 120.5], ["M9", 359.28, 154.5], ["M9", 359.28, 162.5],
  ["M9", 359.28, 170.5], ["M9", 359.28, 204.5], ["M9", 359.28, 212.5], ["M9", 359.28, 220.5],
]
sources.VSS = [
  ["M9", 6.08, 29.5], ["M9", 6.08, 37.5], ["M9", 6.08, 45.5], ["M9", 6.08, 79.5],
  ["M9", 6.08, 87.5], ["M9", 6.08, 95.5], ["M9", 6.08, 129.5], ["M9", 6.08, 137.5],
  ["M9", 6.08, 145.5], ["M9", 6.08, 179.5], ["M9", 6.08, 187.5], ["M9", 6.08, 195.5],
  ["M9", 6.08, 229.5], ["M9", 6.08, 237.5], ["M9", 6.08, 245.5], ["M9", 56.08, 29.5],
  ["M9", 56.08, 37.5], ["M9", 56.08, 45.5], ["M9", 56.08, 79.5], ["M9", 56.08, 87.5],
  ["M9", 56.08, 95.5], ["M9", 56.08, 129.5], ["M9", 56.08, 137.5], ["M9", 56.08, 145.5],
  ["M9", 56.08, 179.5], ["M9", 56.08, 187.5], ["M9", 56.08, 195.5], ["M9", 56.08, 229.5],
  ["M9", 56.08, 237.5], ["M9", 56.08, 245.5], ["M9", 106.08, 29.5], ["M9", 106.08, 37.5],
  ["M9", 106.08, 45.5], ["M9", 106.08, 79.5], ["M9", 106.08, 87.5], ["M9", 106.08, 95.5],
  ["M9", 106.08, 129.5], ["M9", 106.08, 137.5], ["M9", 106.08, 145.5], ["M9", 106.08, 179.5],
  ["M9", 106.08, 187.5], ["M9", 106.08, 195.5], ["M9", 106.08, 229.5], ["M9", 106.08, 237.5],
  ["M9", 106.08, 245.5], ["M9", 156.08, 29.5], ["M9", 156.08, 37.5], ["M9", 156.08, 45.5],
  ["M9", 156.08, 79.5], ["M9", 156.08, 87.5], ["M9", 156.08, 95.5], ["M9", 156.08, 129.5],
  ["M9", 156.08, 137.5], ["M9", 156.08, 145.5], ["M9", 156.08, 179.5], ["M9", 156.08, 187.5],
  ["M9", 156.08, 195.5], ["M9", 156.08, 229.5], ["M9", 156.08, 237.5], ["M9", 156.08, 245.5],
  ["M9", 206.08, 29.5], ["M9", 206.08, 37.5], ["M9", 206.08, 45.5], ["M9", 206.08, 79.5],
  ["M9", 206.08, 87.5], ["M9", 206.08, 95.5], ["M9", 206.08, 129.5], ["M9", 206.08, 137.5],
  ["M9", 206.08, 145.5], ["M9", 206.08, 179.5], ["M9", 206.08, 187.5], ["M9", 206.08, 195.5],
  ["M9", 206.08, 229.5], ["M9", 206.08, 237.5], ["M9", 206.08, 245.5], ["M9", 256.08, 29.5],
  ["M9", 256.08, 37.5], ["M9", 256.08, 45.5], ["M9", 256.08, 79.5], ["M9", 256.08, 87.5],
  ["M9", 256.08, 95.5], ["M9", 256.08, 129.5], ["M9", 256.08, 137.5], ["M9", 256.08, 145.5],
  ["M9", 256.08, 179.5], ["M9", 256.08, 187.5], ["M9", 256.08, 195.5], ["M9", 256.08, 229.5],
  ["M9", 256.08, 237.5], ["M9", 256.08, 245.5], ["M9", 306.08, 29.5], ["M9", 306.08, 37.5],
  ["M9", 306.08, 45.5], ["M9", 306.08, 79.5], ["M9", 306.08, 87.5], ["M9", 306.08, 95.5],
  ["M9", 306.08, 129.5], ["M9", 306.08, 137.5], ["M9", 306.08, 145.5], ["M9", 306.08, 179.5],
  ["M9", 306.08, 187.5], ["M9", 306.08, 195.5], ["M9", 306.08, 229.5], ["M9", 306.08, 237.5],
  ["M9", 306.08, 245.5], ["M9", 356.08, 29.5], ["M9", 356.08, 37.5], ["M9", 356.08, 45.5],
  ["M9", 356.08, 79.5], ["M9", 356.08, 87.5], ["M9", 356.08, 95.5], ["M9", 356.08, 129.5],
  ["M9", 356.08, 137.5], ["M9", 356.08, 145.5], ["M9", 356.08, 179.5], ["M9", 356.08, 187.5],
  ["M9", 356.08, 195.5], ["M9", 356.08, 229.5], ["M9", 356.08, 237.5], ["M9", 356.08, 245.5],
]
