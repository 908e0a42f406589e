# PNG of a layout from its DEF; run in openroad with QT_QPA_PLATFORM=offscreen
# PICTURE_LEFS lists the technology LEF first, then cells, memories and blocks.

foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

save_image -resolution $::env(PICTURE_RESOLUTION) \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $::env(PICTURE_PNG)
