# Band views at one corner

source $::env(SCRIPTS_DIR)/load.tcl

# load one corner alone, so that the view keeps that corner's clock-to-output
foreach lib_file $::env(VIEW_LIBS) {
  read_liberty $lib_file
}
read_db $::env(RESULTS_DIR)/$::env(VIEW_STAGE).odb

# Read the constraints behind the tree and without the driving cell, which the
# model would count into every arc.
set ::clock_tree_built 1
set ::timing_views 1
read_sdc $::env(CONSTRAINTS_SDC)

# read the extracted parasitics once routed, or estimate them before
set spef $::env(RESULTS_DIR)/$::env(VIEW_STAGE).spef
if { [file exists $spef] } {
  read_spef $spef
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
}

# The model keeps the band's insertion delay for the top's tree to balance,
# and leaves out the source latency, which the top's tree provides.
set_clock_latency -source 0 [all_clocks]

file mkdir $::env(VIEW_DIR)
write_timing_model -library_name $::env(DESIGN_NAME)_$::env(VIEW_CORNER) \
  $::env(VIEW_DIR)/$::env(DESIGN_NAME)_$::env(VIEW_CORNER).lib

# write the drawn shapes for the abstract once
if { [env_var_exists_and_non_empty VIEW_SHAPES] } {
  write_abstract_lef $::env(VIEW_SHAPES)
}

# Write where the band's grid joins its supply pin straps: the centre of each
# supply via whose top layer is the pin layer, one line a via (net, x, y in um).
# The abstract's pins are cut at these sites (flow/abstract_lef.py).
if { [env_var_exists_and_non_empty VIEW_PIN_VIAS] } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set sites [open $::env(VIEW_PIN_VIAS) w]
  set count 0
  foreach net [$block getNets] {
    if { [lsearch {POWER GROUND} [$net getSigType]] < 0 } {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if { ![$box isVia] } {
          continue
        }
        set via [$box getTechVia]
        if { $via eq "NULL" } {
          set via [$box getBlockVia]
        }
        if { [[$via getTopLayer] getName] ne $::env(VIEW_PIN_LAYER) } {
          continue
        }
        set x [expr { ([$box xMin] + [$box xMax]) / 2.0 / $dbu }]
        set y [expr { ([$box yMin] + [$box yMax]) / 2.0 / $dbu }]
        puts $sites [format "%s %.4f %.4f" [$net getName] $x $y]
        incr count
      }
    }
  }
  close $sites
  if { $count == 0 } {
    error "views: no supply via reaches $::env(VIEW_PIN_LAYER)"
  }
  puts "views: $count supply vias onto $::env(VIEW_PIN_LAYER) written to $::env(VIEW_PIN_VIAS)"
}
