# Generic netlist with the RTL's signal names
# Reads the file list of RTL_FILES, with the kit's flops, macros and the bank as boxes, and writes GENERIC_NETLIST.
# The ECO patch pairs the signals of two revisions by these names.

set platform $::env(FLOW_HOME)/platforms/asap7
set boxes [list $platform/lib/NLDM/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib]
foreach macro {fakeram_256x64 fakeram_256x128 fakeregfile_32x46} {
  lappend boxes $platform/lib/NLDM/$macro.lib
}
lappend boxes $::env(BANK_LIBERTY)

# Read the RTL with the boxes
foreach box $boxes {
  yosys read_liberty -lib $box
}
yosys read_slang -D SYNTHESIS {*}$::env(RTL_FILES) --top fde
yosys hierarchy -top fde

# Lower to single-bit gates, keeping the names
yosys proc
yosys flatten
yosys opt_clean
yosys memory -nomap
yosys memory_map
yosys opt -fast
yosys techmap
yosys opt -fast
yosys opt_clean
yosys setundef -zero
yosys write_verilog -noexpr -noattr $::env(GENERIC_NETLIST)
