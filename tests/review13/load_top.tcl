# ============================================================================
# load_top.tcl
# Routed top, views and parasitics of one corner
# ============================================================================

# REVIEW_INPUTS holds the sign-off export: layout/, parasitics/, macros/ and
# tile/views/. CORNER names the corner and SDC the constraints to read.
foreach name {REVIEW_INPUTS CORNER SDC} {
  if {![info exists ::env($name)]} { error "review13: $name is not set" }
}
set inputs $::env(REVIEW_INPUTS)
set corner $::env(CORNER)
set files [list $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib \
                $inputs/macros/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib \
                $inputs/tile/views/ipm_tile_$corner.lib \
                $inputs/layout/final.odb $inputs/parasitics/$corner.spef $::env(SDC)]
foreach file $files {
  if {![file readable $file]} { error "review13: $file is missing" }
}

foreach library [lrange $files 0 2] { read_liberty $library }
read_db [lindex $files 3]
read_spef [lindex $files 4]
set ::clock_tree_built 1
read_sdc [lindex $files 5]
