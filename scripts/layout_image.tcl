# openroad only: draws $BUILD_DIR/NAME.png from NAME.def, with NAME from LAYOUT_NAME (default place)
set ::env(QT_QPA_PLATFORM) offscreen
set name place
if {[info exists ::env(LAYOUT_NAME)]} {
  set name $::env(LAYOUT_NAME)
}

set platform_dir $::env(PLATFORM_DIR)
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform_dir/lef/fakeram7_256x256.lef
read_def $::env(BUILD_DIR)/$name.def

# signal and clock wires once the layout is routed, never the supply grid
set options [list \
  -display_option {Instances/Physical/* false} \
  -display_option {Misc/Instances/Names false}]
if {[[ord::get_db_block] designIsRouted 0]} {
  lappend options -display_option {Nets/Power false} -display_option {Nets/Ground false}
} else {
  lappend options -display_option {Nets/* false}
}
# LAYOUT_RESOLUTION in um per pixel (0.5 gives the small picture of the README)
set resolution 0.25
if {[info exists ::env(LAYOUT_RESOLUTION)]} {
  set resolution $::env(LAYOUT_RESOLUTION)
}
set image $::env(BUILD_DIR)/$name.png
if {[info exists ::env(LAYOUT_IMAGE)]} {
  set image $::env(LAYOUT_IMAGE)
}
save_image -resolution $resolution {*}$options $image
