# Match bank functional mode

# Core clock
create_clock -name clk -period 714 [get_ports clk]

source [file join [file dirname [info script]] fde_common.sdc]

# Hold the scan enable low
# scan_en reaches every flop of the bank and is never timed at the core period. Shift mode times it.
set_case_analysis 0 [get_ports scan_en]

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

# Split each port path with the top
# Every bank input is driven by a crossbar, loader or collector register in the top's middle band and is registered
# in the bank before any logic. Every output leaves a bank register and is caught by a top register in the band.
# The top's side crosses up to about 40 um of the band and a column channel with one or two repeaters, while the
# bank's side is the wire between its north edge and the register beside it. Of the 693 ps left after the setup
# uncertainty, the top therefore takes 428 ps (60% of the period) and the bank keeps 265 ps, in both directions.
set top_share 428

# Lookups, outcomes and resolutions
port_budget $clk_reference $top_share {lk_* take busy oc_* res_*}

# List load
port_budget $clk_reference $top_share ld_*

# Swath-end scan and records
port_budget $clk_reference $top_share {scan_start scan_done rec_*}

# Reset
port_budget $clk_reference $top_share rst_n

# Scan
port_budget $clk_reference $top_share {scan_en scan_in scan_out}

# Minimum input delays from the routed top
source [file join [file dirname [info script]] fde_bank_minimums.sdc]
