# Routed database of a metal-only ECO

source flow/fde/setup.tcl

# Read the spliced layout
read_kit_layout
read_lef $bank_dir/fde_bank.lef
read_def $results_dir/route.def
check_placement -verbose

# Check the antenna rule on the new branches with the rest
check_antennas -report_file $reports_dir/eco_antennas.rpt

write_db $results_dir/route.odb
