# Picture of a placed level, drawn by OpenROAD from the DEF

set platform $env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef $env(MACRO_LEFS) {
  read_lef $lef
}
read_def $env(STAGE_INPUT)

# Cells and pins over a faint grid
save_image -width 900 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  $env(IMAGE)
