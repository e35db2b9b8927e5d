# Top level placement

source flow/fde/setup.tcl

read_kit_timing $corner
read_liberty $bank_dir/fde_bank_$corner.lib
read_db $results_dir/pdn.odb
run_layout_hooks
read_sdc $sdc_file
set_kit_wires
set_routing_layers -signal $routing_layers

# Place globally, timing and routability driven
# The placer's own repairs run while the cells are still far from their final places. Kept, they left about 40% more
# buffers than one repair of the finished placement, so they are dropped here. The crossbar's wires crowd the band
# beside the compactor and the banks' pin edges, where the placer swells the cells to leave room for them.
global_placement -timing_driven -routability_driven -keep_resize_below_overflow 0 -density $placement_density

# Stitch the scan chains by location
set chains [$chain_plan $scan_chains bus_clk]
for {set k 0} {$k < $scan_chains} {incr k} {
  stitch_scan_chain [lindex $chains $k] scan_in\[$k\] scan_out\[$k\]
}
report_top_chains $chains $reports_dir/scan_chains.rpt
global_connect

# Insert the spare clusters, out of the chains
insert_spares $spare_clusters $spare_rules

# Buffer the ports that meet logic, then repair slew, load and fanout, then setup
buffer_logic_ports BUFx2_ASAP7_75t_R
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
record_spares $results_dir/spares.tsv

estimate_parasitics -placement
write_stage place
write_verilog $results_dir/place.v
report_stage place
