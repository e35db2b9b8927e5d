fde_pkg.sv
clock_gate_edge.sv
fde_clock_gate.sv
cut_entry_store.sv
fakeregfile_32x46.sv
fde_sram_256x128.sv
fde_regfile_32x46.sv
fde_regfile_32x46_changed.sv
fde_bank.sv
bank_miter.sv
