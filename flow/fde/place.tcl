# Top level placement

source flow/fde/setup.tcl

read_kit_timing $corner
read_liberty $bank_dir/fde_bank_$corner.lib
read_db $results_dir/pdn.odb
read_sdc $sdc_file
set_kit_wires
set_routing_layers -signal $routing_layers

# Place globally, timing driven
# The placer's own repairs run while the cells are still far from their final places. Kept, they left about 40% more
# buffers than one repair of the finished placement, so they are dropped here.
global_placement -timing_driven -keep_resize_below_overflow 0 -density $placement_density

# Repair slew, load and fanout, then setup
estimate_parasitics -placement
repair_design
repair_timing -setup

# Legalize
detailed_placement

# Repair setup again on the legal placement
# Legalizing moves cells up to about 18 um, which lost 60 ps on one placement seed.
estimate_parasitics -placement
repair_timing -setup
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
write_stage place
write_verilog $results_dir/place.v
report_stage place
