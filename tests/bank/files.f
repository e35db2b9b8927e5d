rtl/fde_pkg.sv
models/ICGx1_ASAP7_75t_R.sv
models/fakeram_256x128.sv
models/fakeregfile_32x46.sv
rtl/fde_clock_gate.sv
rtl/fde_sram_256x128.sv
rtl/fde_regfile_32x46.sv
rtl/fde_bank.sv
tests/bank/tb_bank.sv
