`verilator_config
// Package constants and functions that other units use
lint_off -rule UNUSEDPARAM -file "*/rtl/fde_pkg.sv"
lint_off -rule UNUSEDSIGNAL -file "*/rtl/fde_pkg.sv"
