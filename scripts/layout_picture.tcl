# Layout picture

# Read the kit and macro views
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeregfile_64x64 fakeram7_256x256 fakeram7_256x32} {
  read_lef $platform/lef/$macro.lef
}

# Draw the layout
puts "layout_picture: $::env(LAYOUT_DEF) to $::env(LAYOUT_PNG)"
read_def $::env(LAYOUT_DEF)
save_image -resolution 0.4 $::env(LAYOUT_PNG)
