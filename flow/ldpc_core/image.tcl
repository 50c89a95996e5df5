foreach lef $::env(LAYOUT_LEFS) {
  read_lef $lef
}
read_def $::env(LAYOUT_DEF)

# Cells and macros only for a placement, where the grid would hide it. A
# routed layout also shows the signal layers, without the grid's top straps.
set options [list -display_option {Layers/* false} -display_option {Misc/Instances/Names false}]
if {[info exists ::env(LAYOUT_ROUTED)]} {
  foreach layer {Metal2 Metal3 Metal4 Metal5} {
    lappend options -display_option [list Layers/$layer true]
  }
  lappend options -display_option {Nets/Power false} -display_option {Nets/Ground false}
}
save_image -width 440 {*}$options $::env(LAYOUT_IMAGE)
