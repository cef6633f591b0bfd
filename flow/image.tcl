# Picture of a routed level, drawn by OpenROAD from the DEF

set platform $env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef $env(MACRO_LEFS) {
  read_lef $lef
}
read_def $env(STAGE_INPUT)

# Cells as they stand, without fillers and wires
save_image -width 600 \
  -display_option [list "Misc/Detailed view" true] \
  -display_option [list "Instances/Physical/Fill cell" false] \
  -display_option [list "Shape Types/Routing/*" false] \
  -display_option [list Nets/Power false] \
  -display_option [list Nets/Ground false] \
  $env(IMAGE)
