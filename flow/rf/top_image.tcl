set platform $::env(FLOW_HOME)/platforms/asap7

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach tag {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_128x64.lef
read_lef $::env(FLOW_PART_LEF)
read_def $::env(FLOW_DEF)

# PICTURE
# Cells, partitions, register files and pins. The metal is left out, since the
# partitions' blockages and the supply mesh would hide the cells.
set hidden {}
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8} {
  lappend hidden -display_option [list Layers/$layer false]
}
save_image -resolution 0.1 {*}$hidden $::env(FLOW_IMAGE)
