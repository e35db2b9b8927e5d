# Keep-out fault of the routed top

source flow/fde/setup.tcl
read_db $::env(KEEPOUT_SOURCE)
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Draw a signal wire across the keep-out on M4
# M4 carries no strap there, so the abstract step opens it and must stop on the wire.
set layer [[[ord::get_db] getTech] findLayer M4]
set west [expr {round(($die_width - $keepout + 10.0) * $dbu)}]
set east [expr {round(($die_width - 10.0) * $dbu)}]
set y [expr {round(($die_height - $keepout / 2.0) * $dbu)}]
set net [odb::dbNet_create $block keepout_fault]
set wire [odb::dbWire_create $net]
set encoder [odb::dbWireEncoder]
$encoder begin $wire
$encoder newPath $layer ROUTED
$encoder addPoint $west $y
$encoder addPoint $east $y
$encoder end

write_db $results_dir/final.odb
puts [format "keep-out fault: net keepout_fault on M4 from x %.3f to %.3f um at y %.3f um, written to %s" \
  [expr {$west / double($dbu)}] [expr {$east / double($dbu)}] [expr {$y / double($dbu)}] $results_dir/final.odb]
