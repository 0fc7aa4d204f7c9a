# Supply grid of the narrow outline, drawn again by the base's grid script on the narrow core

source $::env(SCRIPTS_DIR)/load.tcl
read_db $::env(RESULTS_DIR)/eco_2_place.odb

# The base grid and its M9 pins go. The script derives every pitch and offset from the slices and
# the core's south-west corner, which have not moved, so west of the bins the new grid lies on the
# old one. Only at the south and north ends of the column channel does it leave out six short VDD
# stubs (M3 to M6), where repair buffers and taps now stand; the rails there stay joined.
set block [ord::get_db_block]
foreach net [$block getNets] {
  if { [$net getSigType] in {POWER GROUND} } {
    odb::dbNet_destroySWires $net
    foreach bterm [$net getBTerms] {
      foreach bpin [$bterm getBPins] {
        odb::dbBPin_destroy $bpin
      }
    }
  }
}

source $::env(PDN_TCL)
pdngen
source $::env(POST_PDN_TCL)

write_db $::env(RESULTS_DIR)/eco_3_grid.odb
