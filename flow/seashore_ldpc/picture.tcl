# LAYOUT PICTURE
# Cells only show at about 2 um a pixel, so the image is drawn that fine and
# scaled down afterwards. The supply grid is left out, so that they show.
foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

save_image -resolution 2.0 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $::env(PICTURE_PNG)
