# Picture of the metal engine with only the fix's new nets drawn over the
# cells, by OpenROAD from a copy of its DEF that keeps those nets alone

set platform $::env(FLOW_HOME)/platforms/asap7
set picture $::env(PICTURE_FILE)
set def_copy [file rootname $picture].def
exec python3 scripts/def_nets.py build/dedup_engine_metal/final/final.def {metal_*} $def_copy
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/fakeram7_256x32.lef
read_lef $platform/lef/fakeram_256x128.lef
read_def $def_copy
file delete $def_copy

# Drawn straight at 0.45 um a pixel, so that each wire keeps a pixel, with
# the cells and M1 hidden and the macros as outlines.
save_image -resolution 0.45 \
  -display_option {Layers/M1 false} -display_option {Layers/V1 false} \
  $picture
