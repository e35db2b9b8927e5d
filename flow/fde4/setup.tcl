# Four-bank derivative settings

source flow/fde4/scan_chains.tcl

# The derivative's top holds the sixteen-bank design as one instance with BANKS at 4
set design_instance u_fde

# Outline
# Fixed from the derivative's first synthesis. The die is the 3:2 rectangle whose area, less a square keep-out one
# sixth of its width at the northeast corner, holds the 21,281 um2 of synthesized cells, macros and banks at 55%.
set die_width 246.240
set die_height 164.160
set keepout 41.040

# Bank row and macro pairs
# The four banks stand in one row along the north edge, mirrored so that their pins face the band below, at the
# sixteen-bank top's column pitch. The band holds the line buffer's two pairs and the first rule lanes' two pairs,
# and the last rule lanes' two pairs stand stacked between the last bank and the keep-out. The CSR block, the record
# output and the swath control take the band's east end under the keep-out, next to the south pins.
set stacked_lane_pairs 2

# The band's pairs stand 18.5 um apart, with half that between the west pair and the core's edge, and the space
# east of the last pair is left to the CSR column. The sixteen-bank top routed with 18.4 um between facing pairs and
# 9.2 um at the core's edge, and 8 um between facing pairs overflowed in global routing there. Spread evenly up to
# the CSR column, the pairs stood 17.6 um apart.
set band_pair_channel 18.5

# The band's pairs stand 3 um south of its middle, since the strip north of them takes the compactor, the crossbar
# root and the wires to the banks' pins.
set memory_lift -3.0

# Pins
# The scan pins take 10 um of the south edge west of the others, which reach 60 um west of the core's east edge.
set south_pin_span 60.0

# Spare cells
# 1.5% of the 24,283 synthesized cells is 364 cells, 17.3 clusters of 21. The CSR block and the band's east end
# under the keep-out hold at least three each.
set spare_clusters 17
set spare_rules [list u_csr 3 [list [format %.3f [expr {$die_width - $keepout}]] 0 $die_width \
  [format %.3f [expr {$die_height - $keepout}]]] 3]

# Clock tree
# East of the bank row the band runs on for 94 um, the stacked pairs, the last band pair and the CSR column, and holds
# about a third of the top's registers. On one east tap they arrived 43 ps after the bank columns' taps at SS, the
# top's clock spread over 64 ps and port skew reached 31.9 ps, so one more column at the banks' pitch takes its west
# part.
set east_columns 1
set early_memories {u_fde.u_front_end.* 3}

# Scan
set chain_plan plan_derivative_chains
