# ============================================================================
# image.tcl
# Picture of a placed layout from its DEF
# ============================================================================

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
read_def $::env(DEF_FILE)

# Supply straps and rails would hide the cells, so they are left out.
save_image -width 360 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Instances/Physical/* false} \
  $::env(IMAGE_FILE)
