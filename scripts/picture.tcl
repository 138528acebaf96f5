# Layout picture of a stage's DEF, without the supply nets
# Run by make picture, with PICTURE_DEF, PICTURE_PNG and PLATFORM_DIR set

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeregfile_64x64 fakeram7_128x64 fakeram_256x64 fakeram7_64x256} {
  read_lef $platform/lef/$macro.lef
}
read_def $::env(PICTURE_DEF)

save_image -resolution 0.23 -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(PICTURE_PNG)
