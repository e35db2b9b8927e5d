# Sualocin-FDE functional mode

# Core and bus clocks
# bus_clk is divided by two from clk outside the block, so both start at 0 and their paths are timed as synchronous.
create_clock -name clk -period 714 [get_ports clk]
create_clock -name bus_clk -period 1428 [get_ports bus_clk]

source [file join [file dirname [info script]] fde_common.sdc]

# Hold the scan enable low
# scan_en reaches every flop of the die and is never timed at the core period. Shift mode times it.
set_case_analysis 0 [get_ports scan_en]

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

# Pixel stream
port_budget $clk_reference 285 pix_*

# List load
port_budget $clk_reference 357 load_*

# Defect records
port_budget $clk_reference 321 dfct_*

# AXI4-Lite
port_budget $bus_clk_reference 714 csr_*

# Resets
port_budget $clk_reference 357 rst_n
port_budget $bus_clk_reference 357 bus_rst_n

# Scan
port_budget $clk_reference 357 scan_*
