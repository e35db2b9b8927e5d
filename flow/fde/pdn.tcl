# Top level taps and power grid

source flow/fde/setup.tcl

read_kit_timing $corner
read_liberty $bank_dir/fde_bank_$corner.lib
read_db $results_dir/floorplan.odb
run_layout_hooks
read_sdc $sdc_file
set_kit_wires

# Place taps and end caps, and cut the rows around memories and banks
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# Connect the supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# Build rails, straps and the mesh
# M6 and M8 both run east to west, so narrow M7 straps join them. Joined directly, they met only where an M6 strap lay
# under an M8 strap, in via bars across the whole die that closed M7 to signals there. The vias
# from M6 up to M8 and between M8 and M9 get a wider cut pitch, since the default arrays break the kit's via spacing
# rules there.
define_pdn_grid -name core -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing $m5_spacing -pitch $m5_pitch -offset 1.0
add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing $m6_spacing -pitch $m6_pitch -offset 1.0
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing $m7_spacing -pitch $m7_pitch -offset $m7_offset
add_pdn_stripe -grid core -layer M8 -width $mesh_width -spacing $mesh_width -pitch $m8_pitch -offset 5.0
add_pdn_stripe -grid core -layer M9 -width $mesh_width -spacing $mesh_width -pitch $mesh_pitch -offset 5.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# Join the memories' M4 supply pins to the M5 straps
define_pdn_grid -name memories -macro -cells fakeram_256x64 -halo "$macro_halo $macro_halo $macro_halo $macro_halo"
add_pdn_connect -grid memories -layers {M4 M5}

# Join the banks' M5 supply pins to the M6 straps
define_pdn_grid -name banks -macro -cells fde_bank -halo {0 0 0 0}
add_pdn_connect -grid banks -layers {M5 M6}
pdngen

# Check that each supply is one connected grid
check_power_grid -net VDD
check_power_grid -net VSS

write_stage pdn
report_stage pdn
