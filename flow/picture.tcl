# Pictures of the placed levels, drawn by OpenROAD from their DEFs

set platform $::env(FLOW_HOME)/platforms/asap7
set level $::env(PICTURE_LEVEL)
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/fakeram7_256x32.lef
read_lef $platform/lef/fakeram_256x128.lef
if {$level eq "dedup_top"} {
  read_lef build/dedup_engine/views/dedup_engine.lef
}
read_def build/$level/place.def

# Display settings go with save_image, since the display controls need a
# window.
save_image -resolution 0.1 \
  -display_option {Layers/M2 false} -display_option {Layers/M3 false} \
  -display_option {Layers/M4 false} -display_option {Layers/M7 false} \
  build/$level/place.png
