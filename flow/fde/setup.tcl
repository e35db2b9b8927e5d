# Top level settings

source flow/common/platform.tcl
source flow/common/scan.tcl
source flow/common/reports.tcl
source flow/common/clock.tcl
source flow/common/ports.tcl
source flow/common/spares.tcl
source flow/fde/scan_chains.tcl
source flow/fde/clock_trunk.tcl

set design [expr {[info exists ::env(TOP_LEVEL)] ? $::env(TOP_LEVEL) : "fde"}]
set results_dir $::env(RESULTS_DIR)
set reports_dir $::env(REPORTS_DIR)
set bank_dir $::env(BANK_DIR)
file mkdir $results_dir $reports_dir
set_thread_count [expr {[info exists ::env(NUM_CORES)] ? $::env(NUM_CORES) : 2}]

set netlist $results_dir/synth/synth.v
set sdc_file constraints/fde_func.sdc
set shift_sdc_file constraints/fde_shift.sdc

# Run the layout tool's own settings, if the make include names a file of them, on a design just read
proc run_layout_hooks {} {
  if {[info exists ::env(LAYOUT_HOOKS)] && $::env(LAYOUT_HOOKS) ne ""} {
    source $::env(LAYOUT_HOOKS)
    layout_hooks_after_read
  }
}

# Read the match bank's abstract and its timing at the corner
proc read_bank_views {} {
  global bank_dir corner
  read_lef $bank_dir/fde_bank.lef
  read_liberty $bank_dir/fde_bank_$corner.lib
}

# Read the match bank's timing at each timing corner, as a library of that corner
proc read_bank_corners {} {
  global bank_dir
  foreach corner $::timing_corners {
    read_liberty -corner $corner $bank_dir/fde_bank_$corner.lib
    lappend ::kit_libraries($corner) $bank_dir/fde_bank_$corner.lib
  }
}

# Outline
# Fixed at RTL freeze. The die is the 3:2 rectangle whose area, less a square keep-out one sixth of its width at the
# northeast corner, held the 48,974 um2 of synthesized cells, macros and banks at 55%. It no longer follows the
# netlist, so that an ECO keeps every macro, pin and strap where it stands.
set die_width 373.464
set die_height 249.210
set keepout 62.262
set core_margin 1.08

# Bank rows
# The south row stands on the core's south edge as drawn, with its pins on the north edge. The north row is mirrored
# about the x axis against the core's north edge, so both rows face the middle band. The channels of the north row
# take the load bus down to the band; those of the south row hold no cells. No cell stands within 8 um of a bank's
# pins.
set bank_channel 6.0
set banks_north_most 8
set bank_pin_clearance 8.0

# Front-end macros
# The 256x64 memories stand in back-to-back pairs in the middle of the band, pins facing out: the line buffer and
# lanes 0 and 1 west of the compactor, lanes 2 to 7 east of it. Two memories face each other across the gap between
# pairs, with about 280 pins on M4. With four pairs west of the compactor those gaps were 8 um wide and global
# routing overflowed in them, so three pairs stand on each side, about 18 um apart. The compactor's gap of 60 um
# holds the crossbar root, the join and the record collector, whose wires crowded the strips beside the nearest pairs
# at 40 um.
set macro_halo 1.0
set compactor_gap 60.0
set west_lane_pairs 1

# The pairs stand 3 um north of the band's middle, since the strip south of them carries the wires to the southeast
# corner's pins. Centred, the south strip overflowed in global routing, and at 4 um the north strip did.
set memory_lift 3.0

# Power grid
# M1 and M2 rails, M5 straps outside the banks, M6 straps across everything that join the banks' M5 supply pins, M7
# straps, and a mesh on M8 and M9 fed from bumps on M9. The M7 pairs stand at 12.5 um, each under an M9 pair. With M7
# at 25 um the drop on VDD was 2.2% of the supply, 13 mV of it even under a bump, since the M6 straps carried each
# column's current up to 12.5 um to the next M7 strap.
# M8 and M9 carry no signal, so their pairs of 1.5 um straps stand at 6.25 um. With M9 pairs at 25 um and M8 pairs at
# 12.5 um the banks' full power gave 4.3% of drop on VDD at the banks, most of it in the spread of each bump's current
# through the mesh.
set m5_width 0.12
set m5_spacing 0.24
set m5_pitch 2.4
set m6_width 0.288
set m6_spacing 0.096
set m6_pitch 5.4
set mesh_width 1.5
set mesh_pitch 6.25
set m7_width 0.544
set m7_spacing [expr {2 * $mesh_width - $m7_width}]
set m7_offset [expr {5.0 + ($mesh_width - $m7_width) / 2}]
set m7_pitch 12.5
set m8_pitch $mesh_pitch

# Placement
# At 0.65 the placer packed the band to 60 to 80% and left the southeast corner empty, and global routing overflowed
# along the band. At 0.50 the cells spread into the channels and the east end.
set placement_density 0.50

# Spare cells
# 1.5% of the 34,592 synthesized cells is 519 cells, 24.7 clusters of 21. The CSR block and the southeast corner, east
# of the south bank row and south of the band, hold at least three each, since a later metal-only ECO falls there.
set spare_clusters 24
set spare_rules {u_csr 3 {302.256 0 373.464 87.48} 3}

# Clock tree
# A trunk of strong buffers runs along the middle of the band with a tap at each bank column, and the tree builder
# makes each column's tree below its tap. Clock wires are estimated on M5, and the trees route on M4 to M7. Each of
# the two branch buffers drives the taps of its four columns, one level fewer than a binary trunk, which saved about
# 30 ps of insertion at SS.
# The trunk's stages and the trees' roots drive long wires and many loads, and BUFx16f cells there, in place of
# BUFx12, brought the mean arrival at the registers from 434 to 396 ps at SS in the flow's estimate.
set trunk_buffer BUFx16f_ASAP7_75t_SL
set trunk_stage_length 80.0
set trunk_group 4

# Clock columns that continue the bank columns east of the banks, ahead of the east end's tap
set east_columns 0
set tree_options {-root_buf BUFx16f_ASAP7_75t_SL -buf_list {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL}
  -max_skew 20}
set clock_layer M5
set clock_routing_layers M4-M7

# The front-end memories ask 50 ps of hold at every input, and clocked with the registers around them they took 1,816
# hold cells. Every input path into them has over 140 ps of setup slack at SS, and every read path over 120 ps, so each
# memory's clock buffer hangs three levels above its leaf and the memory is clocked before the registers that write it.
set early_memories {u_front_end.* 3}

# A clock gate whose registers spread over more than three bank columns is fed from the trunk ahead of the taps and
# padded to meet them, so that the column trees are set by the banks and their own registers. A tap whose registers
# arrive more than a tree level (about 25 ps at SS) after the median tap is fed from the trunk one stage earlier.
set gate_spread_columns 3
set tree_level_delay 20.0

# bus_clk is delayed at its root to meet clk at the CSR block, taken as the clk flops within this distance of the
# bus_clk flops' centre. The early taps and bus_clk are delayed in steps of the smallest buffer, about 15 ps at SS.
# Steps of a BUFx4, about 23 ps, left the columns up to a step apart and the port registers 31.6 ps from their mean.
# A bank's clock pin counts in its column for the bank's 1,020 registers.
set bus_clock_radius 40.0
set bank_registers 1020
set delay_buffer BUFx2_ASAP7_75t_SL

# Routing
# The global router takes a quarter off the capacity of M2 to M4 for what the detailed router loses to vias and pin
# access, and a tenth off M5 to M7, which have no cell pins. The stage stops if any gcell edge needs more tracks than
# it has. Five to twenty-five edges one track into the quarter kept back, beside the memory pair east of the
# compactor, stayed there at any reserve tried (a fifth too) and with the strips there left empty, and the detailed
# router routed such layouts without a violation, so up to 20 are reported and passed.
set layer_adjustments {M2-M4 0.25 M5-M7 0.10}
set reserve_overflow_limit 20

# Timing repair
# Hold is repaired to a margin at FF, because the routed wires and the banks' flat timing move hold by a few ps.
# Setup on extracted wires is repaired to a margin at SS too, since sign-off read one input port path 1.5 ps worse
# than the flow: its hold cells, added at FF, are slow at SS.
set hold_margin 10
set setup_margin 10
set slew_margin 10

# Scan
# One chain for each bank, through that bank's own chain. The scan pins share 10 um of the south edge.
set scan_chains 16
set chain_plan plan_top_chains
set scan_pin_span 10.0
set routing_layers M2-M7

# Derivative levels
# A derivative of the top keeps the settings above where its design is the same, and its own file sets the rest.
if {$design ne "fde"} {
  source flow/$design/setup.tcl
}
