# Match bank scan shift mode

# Shift clock
create_clock -name clk -period 10000 [get_ports clk]

source [file join [file dirname [info script]] fde_common.sdc]

# Derate the macros
# The entry and claim store views are typical only, so they take a wider derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_256x128 */fakeregfile_32x46}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram_256x128 */fakeregfile_32x46}]

# Drive and load the ports
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Count port budgets from the registers' mean clock arrival
# Before the clock tree this gives the clock alone. Flows read this file again once ::clock_tree_built is 1, so that
# the budgets follow the built tree.
source /opt/signoff/sdc.tcl
set clk_reference [at_mean_arrival clk]

# Every port and the scan enable, half the shift period
port_budget $clk_reference 5000 {lk_* res_* ld_* scan_* rec_* rst_n take busy oc_*}

# Minimum input delays from the routed top
# The scan enable keeps a minimum of 0, since the bank's views, written in the functional mode, give the top no check
# on it. Flat timing in shift times it.
source [file join [file dirname [info script]] fde_bank_minimums.sdc]
