`verilator_config
// Shared package: constants and functions used by other units
lint_off -rule UNUSEDPARAM -file "*rtl/fde_pkg.sv"
lint_off -rule UNUSEDSIGNAL -file "*rtl/fde_pkg.sv"
// Testbench drives its inputs from one negative-edge process
lint_off -rule BLKSEQ -file "*tests/bank/tb_bank.sv"
lint_off -rule PROCASSINIT -file "*tests/bank/tb_bank.sv"
lint_off -rule UNUSEDSIGNAL -file "*tests/bank/tb_bank.sv"
