# Band macro placement

source $::env(PROJECT_DIR)/flow/macro_query.tcl

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [um [$core xMin]]
set core_right [um [$core xMax]]
set core_top [um [$core yMax]]
set centre [expr { ($core_left + $core_right) / 2 }]

# find the corner turn and the context banks
set turn_banks [macros_of_master fakeregfile_128x64]
set context_banks [macros_of_master fakeram7_128x64]
if { [llength $turn_banks] != 4 || [llength $context_banks] != 6 } {
  utl::error FLW 902 "Expected 4 corner-turn and 6 context banks, found [llength $turn_banks] and [llength $context_banks]."
}

# Keep each macro's signal pin edge clear of the core's M5 straps (pdn.tcl)
proc clear_of_straps { inst direction } {
  global core_left
  clear_pins_of_straps $inst $direction $core_left $::env(STRAP_M5_OFFSET) $::env(STRAP_PITCH) \
    $::env(STRAP_M5_WIDTH) $::env(STRAP_M5_SPACING) $::env(STRAP_PIN_CLEARANCE)
}

# corner turn above the filter bank, pins facing the central channel
puts "Corner-turn banks"
set channel $::env(TURN_CHANNEL_WIDTH)
set gap $::env(TURN_STACK_GAP)
lassign [master_size [lindex $turn_banks 0]] turn_width turn_height
set ceiling [list $core_top $core_top]
foreach inst $turn_banks index {0 1 2 3} {
  set side [expr { $index / 2 }]
  set y [expr { [lindex $ceiling $side] - $turn_height }]
  if { $side == 0 } {
    set y [place_at $inst [expr { $centre - $channel / 2 - $turn_width }] $y MY]
    clear_of_straps $inst -1
  } else {
    set y [place_at $inst [expr { $centre + $channel / 2 }] $y R0]
    clear_of_straps $inst 1
  }
  lset ceiling $side [expr { $y - $gap }]
}

# Keep the gap between the stacked banks for the lanes' buses to the central
# channel. The placer may put buffers there but no logic, because logic in the
# gap overflowed the global routes at its mouths.
set dbu [$block getDbUnitsPerMicron]
foreach column {0 2} {
  set upper [[lindex $turn_banks $column] getBBox]
  set lower [[lindex $turn_banks [expr { $column + 1 }]] getBBox]
  set blockage [odb::dbBlockage_create $block [$lower xMin] [$lower yMax] [$upper xMax] [$upper yMin]]
  $blockage setSoft
}

# Keep logic out of a strip under each corner-turn column as well. The buses
# that pass the columns' feet turn there on M4, which overflowed the global
# routes while cells stood right up to the banks.
set foot [expr { round($::env(TURN_FOOT_HEIGHT) * $dbu) }]
set foot_halo [expr { round($::env(MACRO_ROWS_HALO_X) * $dbu) }]
foreach column {1 3} {
  set lower [[lindex $turn_banks $column] getBBox]
  set blockage [odb::dbBlockage_create $block [expr { [$lower xMin] - $foot_halo }] [expr { [$lower yMin] - $foot }] \
    [expr { [$lower xMax] + $foot_halo }] [$lower yMin]]
  $blockage setSoft
}

# context banks beside their lane, lane 0 west and lane 1 east
puts "Context banks"
set lanes [index_by_count $context_banks 2]
set lane_values [lsort -integer -unique $lanes]
lassign [master_size [lindex $context_banks 0]] context_width context_height
set ceiling [list $core_top $core_top]
foreach inst $context_banks lane $lanes {
  set side [lsearch $lane_values $lane]
  set y [expr { [lindex $ceiling $side] - $context_height }]
  if { $side == 0 } {
    set y [place_at $inst $core_left $y MY]
    clear_of_straps $inst 1
  } else {
    set y [place_at $inst [expr { $core_right - $context_width }] $y R0]
    clear_of_straps $inst -1
  }
  lset ceiling $side [expr { $y - $::env(CONTEXT_STACK_GAP) }]
}
