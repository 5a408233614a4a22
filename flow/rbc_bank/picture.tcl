read_lef $::env(RBC_PLATFORM)/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $::env(RBC_PLATFORM)/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef $::env(RBC_LEFS) {
  read_lef $lef
}
read_def $::env(RBC_DEF)

# cells, SRAMs and the clock tree's wires; signal wires would hide the rest
save_image -resolution 0.3 \
  -display_option {{Rows/*} false} \
  -display_option {{Nets/Power} false} \
  -display_option {{Nets/Ground} false} \
  -display_option {{Nets/Signal} false} \
  -display_option {{Instances/Physical/*} false} \
  $::env(RBC_IMAGE)
