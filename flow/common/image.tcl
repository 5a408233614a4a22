read_lef $::env(RBC_PLATFORM)/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $::env(RBC_PLATFORM)/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef $::env(RBC_LEFS) {
  read_lef $lef
}
read_def $::env(RBC_DEF)
save_image -resolution 0.1 $::env(RBC_IMAGE)
