# Abstract of a routed level

read_db $::env(HANDOFF_DB)

# Give each supply pin the mesh straps on the added layers, in this session only.
# The flow makes pins on the top layer of the grid alone, and the parent may
# join the mesh on the layer below too.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  set bterm [lindex [$net getBTerms] 0]
  if {$bterm eq ""} {
    error "handoff_abstract: supply net [$net getName] has no pin"
  }
  set bpin [odb::dbBPin_create $bterm]
  set added 0
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [$wire getWireShapeType] ne "STRIPE"} {
        continue
      }
      set layer [$wire getTechLayer]
      if {[$layer getName] ni $::env(HANDOFF_SUPPLY_LAYERS)} {
        continue
      }
      odb::dbBox_create $bpin $layer [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]
      incr added
    }
  }
  if {$added == 0} {
    error "handoff_abstract: [$net getName] has no straps on $::env(HANDOFF_SUPPLY_LAYERS)"
  }
  $bpin setPlacementStatus FIRM
  puts "handoff_abstract: [$net getName]: $added straps on $::env(HANDOFF_SUPPLY_LAYERS) added to the pin"
}

write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_SHAPES)

# write the least spacing of each routing layer for the pins' openings
set handle [open $::env(HANDOFF_SPACING) w]
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    puts $handle "[$layer getName] [expr {[$layer getSpacing] / double([$tech getDbUnitsPerMicron])}]"
  }
}
close $handle
