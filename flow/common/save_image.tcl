# Layout picture

set def_file $::env(IMAGE_DEF)
set image_file $::env(IMAGE_FILE)
set lefs [expr {[info exists ::env(IMAGE_LEFS)] ? $::env(IMAGE_LEFS) : {}}]

# Read the platform's views, then any partition abstracts, then the layout.
set platform $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $platform/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/fakeregfile_128x64.lef
foreach lef $lefs {
  read_lef $lef
}
read_def $def_file

# Leave the power grid out of the picture, so that the cells show.
foreach net [[ord::get_db_block] getNets] {
  if {[$net isSpecial]} {
    foreach wire [$net getSWires] {
      odb::dbSWire_destroy $wire
    }
  }
}

# Draw at 0.2 um a pixel, the coarsest at which cells are still drawn, and
# leave out the supply pins on M6.
save_image -resolution 0.2 -display_option {Layers/M6 false} $image_file
