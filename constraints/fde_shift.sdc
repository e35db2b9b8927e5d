# Sualocin-FDE scan shift mode

# Shift clocks
# Both clock ports run at 100 MHz in phase while the chains shift.
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name bus_clk -period 10000 [get_ports bus_clk]

source [file join [file dirname [info script]] fde_common.sdc]

# Derate the macros
# The SRAM views are typical only, so they take a wider derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x64]

# Drive and load the ports
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Count port budgets from the registers' mean clock arrival
# Before the clock tree this gives the clock alone. Flows read this file again once ::clock_tree_built is 1, so that
# the budgets follow the built tree.
source /opt/signoff/sdc.tcl
set clk_reference [at_mean_arrival clk]
set bus_clk_reference [at_mean_arrival bus_clk]

# Core ports and scan enable, half the shift period
port_budget $clk_reference 5000 {pix_* load_* dfct_* rst_n scan_*}

# Bus ports
port_budget $bus_clk_reference 5000 {csr_* bus_rst_n}
