`verilator_config
// the package serves every unit
lint_off -rule UNUSEDPARAM -file "*/rtl/fde_pkg.sv"
lint_off -rule UNUSEDSIGNAL -file "*/rtl/fde_pkg.sv"
