# No supply via lands near a macro's signal pin
#
# A via whose M4 landing stands within the clearance of a macro's signal pin
# crowds the router's M4 wire that leaves the pin: in run r3 the band's M5 VSS
# strap dropped its vias onto the M4 supply stripes of three SRAMs 37 nm from
# those wires, and DRC found M4.S.2 at each. The check reads the grid as built
# and stops the flow on the first such via.

source $::env(PROJECT_DIR)/flow/macro_query.tcl

proc supply_via_landings { block layer_name } {
  set landings {}
  foreach net [$block getNets] {
    if { [$net getSigType] ni {POWER GROUND} } {
      continue
    }
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if { ![$sbox isVia] } {
          continue
        }
        set via [$sbox getBlockVia]
        set boxes {}
        if { $via ne "NULL" } {
          set boxes [$via getBoxes]
        } else {
          set boxes [[$sbox getTechVia] getBoxes]
        }
        set cx [expr { ([$sbox xMin] + [$sbox xMax]) / 2 }]
        set cy [expr { ([$sbox yMin] + [$sbox yMax]) / 2 }]
        foreach box $boxes {
          set layer [$box getTechLayer]
          if { $layer ne "NULL" && [$layer getName] eq $layer_name } {
            lappend landings [list [$net getName] [expr { $cx + [$box xMin] }] [expr { $cy + [$box yMin] }] \
              [expr { $cx + [$box xMax] }] [expr { $cy + [$box yMax] }]]
          }
        }
      }
    }
  }
  return $landings
}

proc check_strap_clearance { clearance_um } {
  set block [ord::get_db_block]
  set clearance [expr { round($clearance_um * [$block getDbUnitsPerMicron]) }]
  set landings [supply_via_landings $block M4]
  set macros 0
  set pins 0
  set faults [dict create]
  foreach inst [$block getInsts] {
    if { ![[$inst getMaster] isBlock] } {
      continue
    }
    incr macros
    set box [$inst getBBox]
    set near {}
    foreach landing $landings {
      lassign $landing net x0 y0 x1 y1
      if { $x1 > [$box xMin] - $clearance && $x0 < [$box xMax] + $clearance && \
           $y1 > [$box yMin] - $clearance && $y0 < [$box yMax] + $clearance } {
        lappend near $landing
      }
    }
    foreach pin [signal_pin_boxes $inst] {
      incr pins
      lassign $pin px0 py0 px1 py1
      foreach landing $near {
        lassign $landing net x0 y0 x1 y1
        set gap_x [expr { max($px0 - $x1, $x0 - $px1, 0) }]
        set gap_y [expr { max($py0 - $y1, $y0 - $py1, 0) }]
        if { $gap_x < $clearance && $gap_y < $clearance } {
          set key [list $net $x0 $y0]
          set gap [um [expr { max($gap_x, $gap_y) }]]
          if { ![dict exists $faults $key] || [lindex [dict get $faults $key] 0] > $gap } {
            dict set faults $key [list $gap [format "%s via at (%.3f, %.3f) %.3f um from a signal pin of %s" $net \
              [um [expr { ($x0 + $x1) / 2 }]] [um [expr { ($y0 + $y1) / 2 }]] $gap [$inst getName]]]
          }
        }
      }
    }
  }
  puts [format "Strap check: %d supply vias on M4, %d macros, %d signal pins, %d vias within %.3f um of a pin" \
    [llength $landings] $macros $pins [dict size $faults] $clearance_um]
  if { $macros > 0 && $pins == 0 } {
    utl::error FLW 907 "Strap check: the macros have no signal pins."
  }
  if { [dict size $faults] > 0 } {
    foreach fault [lrange [lsort -index 0 -real [dict values $faults]] 0 9] {
      puts "  [lindex $fault 1]"
    }
    utl::error FLW 908 "Strap check: [dict size $faults] supply vias land within $clearance_um um of a macro's signal pin."
  }
}

check_strap_clearance $::env(STRAP_PIN_CLEARANCE)
