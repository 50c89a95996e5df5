foreach lef $::env(LAYOUT_LEFS) {
  read_lef $lef
}
read_def $::env(LAYOUT_DEF)

# Cells and macros only; the grid would hide the placement.
save_image -width 480 -display_option {Layers/* false} -display_option {Misc/Instances/Names false} \
  $::env(LAYOUT_IMAGE)
