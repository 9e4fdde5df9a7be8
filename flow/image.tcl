set level $::env(LEVEL)
set design $::env(DESIGN_NAME)
set results $::env(RESULTS_DIR)
set platform $::env(PLATFORM_DIR)

# VIEWS
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor {R L} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef
read_lef $platform/lef/fakeram7_64x256.lef
if {$level eq "top"} {
  set views [file dirname $results]
  read_lef $views/pnr-bank/trex_bank.lef
  read_lef $views/pnr-engine/trex_engine.lef
}
read_def $results/$::env(LAYOUT_STAGE).def

# PICTURE
# Supply straps hide the cells, so only rails and pins are drawn with the placement.
save_image -resolution 0.22 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  $::env(PICTURE)
