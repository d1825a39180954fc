# ============================================================================
# picture.tcl
# Layout picture of a saved stage
# ============================================================================

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Supply straps hide the cells, so only the placement and the pins are drawn.
save_image -width 1600 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Misc/Instances/Names false} \
  $::env(PICTURE_PNG)
