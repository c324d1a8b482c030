set platform $::env(FLOW_HOME)/platforms/asap7

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach tag {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
read_lef $platform/lef/fakeram7_128x64.lef
read_lef $platform/lef/fakeregfile_128x64.lef
read_def $::env(FLOW_DEF)

# PICTURE
# Cells, macros and pins over the M5 and M6 straps; rails and cell metal are
# left out.
save_image -resolution 0.08 -display_option {Layers/M1 false} -display_option {Layers/M2 false} \
  $::env(FLOW_IMAGE)
