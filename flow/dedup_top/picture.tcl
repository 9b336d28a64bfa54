# Picture of one stage of the top (PICTURE_STAGE, a DEF), drawn by OpenROAD about 800 pixels wide

set platform $::env(FLOW_HOME)/platforms/asap7
set engine_views [expr {[info exists ::env(ENGINE_VIEWS)] ? $::env(ENGINE_VIEWS) : "build/dedup_engine/views"}]
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $engine_views/dedup_engine.lef
read_def $::env(PICTURE_STAGE)

set block [ord::get_db_block]
set width [expr {[[$block getDieArea] dx] / double([$block getDefUnits])}]

# The straps from M7 up would hide the cells and wires, and a placed
# stage hides its grid from M2 up as well (PICTURE_HIDDEN).
set hidden {M7 M8 M9 V6 V7 V8}
if {[info exists ::env(PICTURE_HIDDEN)]} { set hidden $::env(PICTURE_HIDDEN) }
set options {}
foreach layer $hidden { lappend options -display_option [list Layers/$layer false] }
save_image -resolution [expr {$width / 800.0}] {*}$options $::env(PICTURE_FILE)
