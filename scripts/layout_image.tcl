# A picture of the routed block from its DEF, without the M8 and M9 mesh and
# the rails, which would hide the rest.
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
foreach macro {fakeram_256x128 fakeram_256x64} {
  read_lef $platform/lef/$macro.lef
}
read_def $::env(IMAGE_DEF)

set options {}
foreach item {Layers/M1 Layers/M2 Layers/M8 Layers/V8 Layers/M9 Nets/Power Nets/Ground} {
  lappend options -display_option [list $item false]
}
save_image -width $::env(IMAGE_WIDTH) {*}$options $::env(IMAGE_FILE)
