# Picture of one engine stage (PICTURE_STAGE), drawn by OpenROAD from its DEF

set platform $::env(FLOW_HOME)/platforms/asap7
set stage $::env(PICTURE_STAGE)
set picture $::env(PICTURE_FILE)
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/fakeram7_256x32.lef
read_lef $platform/lef/fakeram_256x128.lef
read_def build/dedup_engine/$stage.def

# The viewer leaves out cells that come out smaller than a few pixels, so
# the picture is drawn at 0.08 um a pixel and scaled down to 800 pixels
# across. The supply straps are hidden, since they cover the cells.
set full_size [file rootname $picture].full.png
save_image -resolution 0.08 \
  -display_option {Layers/M5 false} -display_option {Layers/M6 false} \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $full_size
exec convert $full_size -resize 800x $picture
file delete $full_size
