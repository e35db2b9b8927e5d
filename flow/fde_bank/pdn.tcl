# Match bank taps and power grid

source flow/fde_bank/setup.tcl

read_kit_timing $corner
read_db $results_dir/floorplan.odb
read_sdc $sdc_file
set_kit_wires

# Place taps and end caps, and cut the rows around the stores
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# Connect the supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# Build rails on M1 and M2, straps on M5 and a ring that joins the straps over the entry store to the rest
define_pdn_grid -name core -pins M5
add_pdn_ring -grid core -layers {M4 M5} -widths $ring_width -spacings $ring_spacing -core_offsets $ring_offset
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width $strap_width -spacing $strap_spacing -pitch $strap_pitch -offset $strap_offset -extend_to_core_ring
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M4 M5}

# Join the stores' M4 supply pins to the straps
define_pdn_grid -name stores -macro -default -halo "$macro_halo $macro_halo $macro_halo $macro_halo"
add_pdn_connect -grid stores -layers {M4 M5}
pdngen

# Check that each supply is one connected grid
check_power_grid -net VDD
check_power_grid -net VSS

write_stage pdn
report_stage pdn
