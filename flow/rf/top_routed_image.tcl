set platform $::env(FLOW_HOME)/platforms/asap7

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach tag {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_128x64.lef
read_lef $::env(FLOW_PART_LEF)
read_def $::env(FLOW_DEF)

# PICTURE
# The top's signal and clock wires over its cells, the partitions and the
# register files. The supply grid, the rails and the fillers are left out, since they
# would hide the rest.
set hidden {}
foreach option {Nets/Power Nets/Ground Layers/M1 Layers/V1 Layers/M8 Layers/M9 Layers/V7 Layers/V8 \
    Instances/Physical/Fill\ cell} {
  lappend hidden -display_option [list $option false]
}
save_image -resolution 0.1 {*}$hidden $::env(FLOW_IMAGE)
