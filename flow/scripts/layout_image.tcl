# Layout picture

# Read the kit, the macros and the stage
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach file $::env(IMAGE_LEFS) {
  read_lef $file
}
read_def $::env(IMAGE_DEF)

# Draw cells, macros and pins, without the supply straps, at 0.3 um a pixel
save_image -resolution 0.3 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $::env(IMAGE_FILE)
