# Sualocin-FDE match bank: sign-off configuration
include = "signoff/fde_bank.limits.toml"
design = "designs/fde_bank.json"

[files]
synth = "build/flow/fde_bank/synth/synth.v"
def = "build/flow/fde_bank/final.def"
gds = "build/flow/fde_bank/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/fde_bank_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fde_bank_shift.sdc"]

# port budgets of the bank, derived in the bank's SDC from the top's registers
# Each listed input group's minimum delay is at most its least arrival in the routed top less 10 ps, in both
# modes. Every other port keeps a minimum of 0.
[[timing.port]]
name = "ld_data*"
modes = ["func"]
input_ns = [0.030, 0.428]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "lk_data*"
modes = ["func"]
input_ns = [0.030, 0.428]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "ld_we"
modes = ["func"]
input_ns = [0.040, 0.428]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "ld_word*"
modes = ["func"]
input_ns = [0.035, 0.428]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "lk_valid*"
modes = ["func"]
input_ns = [0.040, 0.428]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "scan_start"
modes = ["func"]
input_ns = [0.030, 0.428]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "rec_ready"
modes = ["func"]
input_ns = [0.045, 0.428]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "res_valid"
modes = ["func"]
input_ns = [0.055, 0.428]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "res_commit"
modes = ["func"]
input_ns = [0.050, 0.428]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "scan_in"
modes = ["func"]
input_ns = [0.030, 0.428]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "ld_data*"
modes = ["shift"]
input_ns = [0.030, 5.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "lk_data*"
modes = ["shift"]
input_ns = [0.030, 5.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "ld_we"
modes = ["shift"]
input_ns = [0.040, 5.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "ld_word*"
modes = ["shift"]
input_ns = [0.035, 5.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "lk_valid*"
modes = ["shift"]
input_ns = [0.040, 5.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "scan_start"
modes = ["shift"]
input_ns = [0.030, 5.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "rec_ready"
modes = ["shift"]
input_ns = [0.045, 5.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "res_valid"
modes = ["shift"]
input_ns = [0.055, 5.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "res_commit"
modes = ["shift"]
input_ns = [0.050, 5.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "scan_in"
modes = ["shift"]
input_ns = [0.030, 5.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.428]
output_ns = [0.0, 0.428]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# the front-end memories are simulated with the bank, which is tested where it stands
[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_32x46"
model = ["models/fakeregfile_32x46.sv"]

# Scan is stitched in the layout from scan_in to scan_out
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in", "scan_out"]
stage = "layout"
reason = "the floorplan swaps every flop for a scan flop and placement stitches the chain from scan_in to scan_out"
