# Sualocin-FDE top level: the sign-off settings that every revision shares

# bus_clk is the core clock divided by two outside the block, with rising edges on every other clk edge
related_clocks = [["bus_clk", "clk"]]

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

# AXI4-Lite responses are OKAY or SLVERR only, and registers are written whole whatever the strobes
[[allow]]
what = "constant_output"
names = ["csr_bresp[0]", "csr_rresp[0]"]
reason = "the block answers only OKAY (0) and SLVERR (2), so bit 0 of each response is always 0"

[[allow]]
what = "unread_input"
names = ["csr_wstrb"]
reason = "every register is written whole, whatever the write strobes, as the interface specifies"

# lockup latches where the bus_clk segment of chain 15 meets its clk segments
[[allow]]
what = "latch"
names = ["scan_lockup_core", "scan_lockup_bus"]
reason = "lockup latches of the scan chain between the clk and bus_clk segments"
