# Match bank settings

source flow/common/platform.tcl
source flow/common/scan.tcl
source flow/common/reports.tcl
source flow/common/clock.tcl
source flow/common/ports.tcl
source flow/common/spares.tcl

set design fde_bank
set results_dir $::env(RESULTS_DIR)
set reports_dir $::env(REPORTS_DIR)
file mkdir $results_dir $reports_dir
set_thread_count [expr {[info exists ::env(NUM_CORES)] ? $::env(NUM_CORES) : 2}]

set netlist $results_dir/synth/synth.v
set sdc_file constraints/fde_bank_func.sdc
set shift_sdc_file constraints/fde_bank_shift.sdc

# Outline
# The entry store (16.72 x 84 um) fills the west side and the logic column beside it holds the claim store. The
# column is sized for about 65% of its free rows with the synthesized cells after the scan swap (about 650 um2), and
# the width leaves room for eight banks and the keep-out across the top's north row.
# The core ends 1.08 um below the north edge, twice the margin of the other edges. With 0.54 um, the ring's M4 left
# too little room above it for the pin wires that step around the M5 straps, and the router could not clear its
# spacing faults there.
set die_area {0 0 32.4 86.4}
set core_area {0.54 0.54 31.86 85.32}
set macro_halo 1.0

# Signal pins along the north edge, west to east in the order of the data flow
# The load bus comes first, beside the entry store's write pins, then lookups and outcomes, then records and scan.
set pin_span {17.82 31.32}
set pin_groups {
  {ld_we ld_word* ld_data*}
  {clk rst_n}
  {lk_valid* lk_data*}
  {take busy oc_valid oc_tag* oc_index* oc_hit res_valid res_commit}
  {scan_start rec_ready rec_valid rec_data* scan_done}
  {scan_en scan_in scan_out}
}

# Power grid
# M5 straps run over the entry store, whose supply pins are on M4, and are the bank's supply pins for the top.
set strap_width 0.12
set strap_spacing 0.24
set strap_pitch 2.4
set strap_offset 0.6
set ring_width 0.12
set ring_spacing 0.072
set ring_offset 0.084

# Placement
set placement_density 0.60

# Spare cells
# 1.5% of the 3,760 synthesized cells is 56 cells, 2.7 clusters of 21. Four clusters (84 cells, 2.2%) give the 85 um
# logic column one every 21 um. The bank's registers form one unit.
set spare_clusters 4
set spare_rules {}

# Routing
# The bank routes on M2 to M5 and leaves M6 and M7 to the top. Clock wires are estimated on M5, where the tree runs.
set routing_layers M2-M5
set clock_routing_layers M4-M5
set clock_layer M5

# Clock tree
set tree_options {-root_buf BUFx12_ASAP7_75t_SL -buf_list {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL}
  -max_skew 15}

# Memory clock gates
# Each macro's clock gate drives a clock pin of about 26 fF, where the smallest gate gave slews of 384 to 407 ps at SS.
# The macros ask 50 ps of hold at every input, and a gate hung beside a leaf buffer clocked its macro 21 to 24 ps after
# the registers that write it. The claim store's write gate therefore hangs two levels up, since every write path has
# over 200 ps of setup slack at SS. The entry store's gate hangs one level up, where its address path keeps 30 ps,
# and the claim store's read gate stays at the leaf, because its read address path has the least slack of the bank.
set memory_gate_cell ICGx4_ASAP7_75t_SL
set early_memory_gates {u_entry_store.* 1 u_claim_store.u_write_gate.* 2}

# Timing repair
# Hold is repaired to a margin at FF, because a bank's hold reads a few ps worse in the top's flat timing.
set hold_margin 10
