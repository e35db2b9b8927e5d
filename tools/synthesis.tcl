# Synthesis of one level

# Read the level from the command line
lassign $argv top output_dir
set rtl_files $::env(SYNTH_RTL)
set sdc_file $::env(SYNTH_SDC)
set blocks [expr {[info exists ::env(SYNTH_BLOCKS)] ? $::env(SYNTH_BLOCKS) : {}}]
set block_libs [expr {[info exists ::env(SYNTH_BLOCK_LIBS)] ? $::env(SYNTH_BLOCK_LIBS) : {}}]
set block_lefs [expr {[info exists ::env(SYNTH_BLOCK_LEFS)] ? $::env(SYNTH_BLOCK_LEFS) : {}}]
set threads [expr {[info exists ::env(SYNTH_THREADS)] ? $::env(SYNTH_THREADS) : 2}]
set platform $::env(FLOW_HOME)/platforms/asap7
file mkdir $output_dir
set_thread_count $threads

# Read the slow corner, cells before macros
# The first library sets the units (ps and fF), so the macros' ns views come last.
foreach vt {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE} {
    read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_2*.lib.gz]] 0]
  }
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
foreach macro {fakeram_256x64 fakeram_256x128 fakeregfile_32x46} {
  read_liberty $platform/lib/NLDM/$macro.lib
}
foreach lib $block_libs {
  read_liberty $lib
}

# Read the layout views for wire estimates
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram_256x64 fakeram_256x128 fakeregfile_32x46} {
  read_lef $platform/lef/$macro.lef
}
foreach lef $block_lefs {
  read_lef $lef
}

# Bar cells
# Flops map to DFFHQN only, which the layout swaps for SDFH scan flops of the same drive. DFFHQx4, the falling-edge,
# set-reset and scan flops are barred, and the thinnest cells are left out to ease routing. Clock gates come from the
# RTL's wrapper alone, since no gating is inferred, so every gate has its test enable on scan_en.
set_dont_use {DFFHQx4_* DFFLQ* DFFASR* SDF* DHL* DLL* *x1p*_ASAP7* *xp*_ASAP7*}

# Keep registers as written
# Equivalence and sign-off pair registers by name, so none may be dropped, joined or inverted.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_tie_cells -per_port

# Read the design
read_rtl -top $top {*}$rtl_files
foreach block $blocks {
  read_rtl -blackbox $block
}
read_sdc -read_dir /opt/signoff $sdc_file

# Synthesize
# An ECO builds its operators as the revision before did, from the choices that its synthesis wrote
set like_options [expr {[info exists ::env(SYNTH_LIKE)] ? [list -like $::env(SYNTH_LIKE)] : {}}]
synthesize -stages $output_dir/stages {*}$like_options
if {[info exists ::env(SYNTH_CHOICES)]} {
  report_choices > $::env(SYNTH_CHOICES)
}

# Write the netlist and reports
write_netlist $output_dir/synth.v
write_register_record $output_dir/registers.tsv
report_results > $output_dir/results.txt
report_cell_usage > $output_dir/cells.txt
report_estimate > $output_dir/estimate.txt
report_checks -path_count 20 > $output_dir/paths.txt
