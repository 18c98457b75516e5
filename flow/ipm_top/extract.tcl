# ============================================================================
# extract.tcl
# Parasitics of the final top database at one corner
# ============================================================================

source [file dirname [info script]]/../lib/flow.tcl
read_db $build_dir/final.odb

# The kit's calibrated rules, max RC for the slow corner and min RC for
# the fast one, as at sign-off
set corner $::env(EXTRACT_CORNER)
set rules  $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$::env(EXTRACT_RC).calibre
set spef   $build_dir/parasitics/$corner.spef
file mkdir [file dirname $spef]

extract_parasitics -ext_model_file $rules
write_spef $spef.partial
file rename -force $spef.partial $spef
