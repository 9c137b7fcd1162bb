# Top power grid, after the generator

# remove the obstructions that kept the M5 and M6 straps off the bands
set removed 0
foreach obstruction [[ord::get_db_block] getObstructions] {
  if { [[[$obstruction getBBox] getTechLayer] getName] in {M5 M6} } {
    odb::dbObstruction_destroy $obstruction
    incr removed
  }
}
puts "Top grid: $removed band obstructions removed"

# no supply via near a signal pin of an SRAM or a band
source $::env(PROJECT_DIR)/flow/strap_check.tcl
