# Layout picture of the top level

set platform $::env(FLOW_HOME)/platforms/asap7
set build build/flow
set output [file normalize $build/fde/layout_full.png]

# Take the latest stage that has a DEF
set def ""
foreach stage {final route cts place pdn floorplan} {
  if {[file exists $build/fde/$stage.def]} {
    set def $build/fde/$stage.def
    break
  }
}
if {$def eq ""} {
  puts stderr "picture: no DEF of the top in $build/fde"
  exit 1
}
puts "picture: drawing $def"

# Read the technology, cells, memories and the bank abstract
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram_256x64 fakeram_256x128 fakeregfile_32x46} {
  read_lef $platform/lef/$macro.lef
}
read_lef $build/fde_bank/fde_bank.lef
read_def $def

# Draw cells, macros and blockages without wires
# The viewer leaves out cells narrower than a pixel, so the picture is drawn at 0.1 um a pixel and scaled down later.
set options {}
foreach control {Nets/Power Nets/Ground Nets/Signal Nets/Clock Misc/Instances/Pins} {
  lappend options -display_option [list $control false]
}
foreach control {Blockages/Placement Blockages/Routing} {
  lappend options -display_option [list $control true]
}
file delete $output
save_image -resolution 0.1 {*}$options $output
if {![file exists $output]} {
  puts stderr "picture: no image written"
  exit 1
}
puts "picture: wrote $output"
