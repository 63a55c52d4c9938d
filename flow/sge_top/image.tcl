# Picture of the top, from a DEF of the placed or the routed design

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {L SL R} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $::env(LANE_LEF)
read_def $::env(TOP_DEF)
# Cells and lanes only; the supply mesh would cover them
save_image -resolution 0.25 -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(TOP_IMAGE)
