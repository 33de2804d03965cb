# Picture of a layout from its DEF: cells, macros and blockages, without the supply straps

foreach lef $::env(LAYOUT_LEFS) {
  read_lef $lef
}
read_def $::env(LAYOUT_DEF)

save_image -resolution 0.25 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Blockages/Placement true} \
  -display_option {Blockages/Routing true} \
  $::env(LAYOUT_PICTURE)
