# openroad only: draws $BUILD_DIR/place.png from place.def
set ::env(QT_QPA_PLATFORM) offscreen

set platform_dir $::env(PLATFORM_DIR)
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform_dir/lef/fakeram7_256x256.lef
read_def $::env(BUILD_DIR)/place.def

save_image -resolution 0.25 \
  -display_option {Nets/* false} \
  -display_option {Instances/Physical/* false} \
  -display_option {Misc/Instances/Names false} \
  $::env(BUILD_DIR)/place.png
