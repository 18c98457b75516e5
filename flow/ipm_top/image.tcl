# ============================================================================
# image.tcl
# Picture of the top's floorplan and placement density
# ============================================================================

source [file dirname [info script]]/setup.tcl

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs { read_lef $lef }
read_def $::env(DEF_FILE)

# Cells too small to draw at full view are shown as placement density.
save_image -width 1000 \
  -display_option {Layers/* false} \
  -display_option {Layers/met2 true} \
  -display_option [list "Heat Maps/Placement Density" true] \
  $::env(IMAGE_FILE)
