# Macro queries and placement

proc macros_of_master { master_name } {
  set by_name [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] getName] eq $master_name } {
      dict set by_name [$inst getName] $inst
    }
  }
  set found {}
  foreach name [lsort -dictionary [dict keys $by_name]] {
    lappend found [dict get $by_name $name]
  }
  return $found
}

# Index each instance by the number in its name that takes the given number
# of distinct values over the group, such as the lane (2) or the bank (3).
proc index_by_count { insts count } {
  set digit_lists {}
  foreach inst $insts {
    lappend digit_lists [regexp -all -inline {\d+} [$inst getName]]
  }
  set width [llength [lindex $digit_lists 0]]
  for {set position 0} {$position < $width} {incr position} {
    set values {}
    foreach digits $digit_lists {
      lappend values [lindex $digits $position]
    }
    if { [llength [lsort -unique $values]] == $count } {
      return $values
    }
  }
  utl::error FLW 901 "No number in the names of [llength $insts] macros takes $count values."
}

proc um { value } {
  return [expr { $value / double([[ord::get_db_block] getDbUnitsPerMicron]) }]
}

proc master_size { inst } {
  set master [$inst getMaster]
  return [list [um [$master getWidth]] [um [$master getHeight]]]
}

# Put a macro with its lower left corner at or below x y. The grid of 2.16 um
# holds both the rows (0.27) and the M4 tracks (0.048), so every pin of the
# macro's edge lands on a track. Across, the pin column is put on an M5 track
# (0.012 plus steps of 0.048), so that a pin's via from M5 stays inside the
# pin. Off that track the via reached the supply stripe beside the lowest pin.
proc place_at { inst x y orientation } {
  set track 0.048
  set grid_y 2.16
  set width [lindex [master_size $inst] 0]
  if { $orientation eq "MY" } {
    set x [expr { ceil(($x + $width - 0.024) / $track - 1e-6) * $track - $width + 0.024 }]
  } else {
    set x [expr { floor($x / $track + 1e-6) * $track }]
  }
  set y [expr { floor($y / $grid_y + 1e-6) * $grid_y }]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  puts [format "  %-48s %-4s %8.3f %8.3f" [$inst getName] $orientation $x $y]
  return $y
}

# Signal pin boxes of a placed macro, in database units, as {xMin yMin xMax yMax}
proc signal_pin_boxes { inst } {
  set boxes {}
  foreach iterm [$inst getITerms] {
    if { [[$iterm getMTerm] getSigType] ni {POWER GROUND} } {
      set box [$iterm getBBox]
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return $boxes
}

# The x span in um of the signal pin edge of a placed macro
proc pin_edge_span { inst } {
  set low {}
  set high {}
  foreach box [signal_pin_boxes $inst] {
    lassign $box x_min y_min x_max y_max
    if { $low eq "" || $x_min < $low } { set low $x_min }
    if { $high eq "" || $x_max > $high } { set high $x_max }
  }
  if { $low eq "" } {
    utl::error FLW 905 "[$inst getName] has no signal pins."
  }
  return [list [um $low] [um $high]]
}

# The x spans in um of the core's upright M5 straps of both supplies between
# two x values, one pitch apart from the core's left edge at the offset, the
# second strap beside the first at the given spacing. The generator centres the
# first strap on the offset.
proc m5_strap_spans { core_left offset pitch width spacing x_low x_high } {
  set spans {}
  set first [expr { int(floor(($x_low - $core_left - $offset) / $pitch)) - 1 }]
  set last [expr { int(ceil(($x_high - $core_left - $offset) / $pitch)) + 1 }]
  for {set k $first} {$k <= $last} {incr k} {
    set vdd [expr { $core_left + $offset + $k * $pitch - $width / 2.0 }]
    set vss [expr { $vdd + $width + $spacing }]
    lappend spans [list $vdd [expr { $vdd + $width }]] [list $vss [expr { $vss + $width }]]
  }
  return $spans
}

# Move a placed macro one M4 track at a time in the given direction (+1 east,
# -1 west) until its signal pin edge lies at least the clearance from every
# M5 strap of the core grid. A strap at the pin edge drops its vias onto the
# macro's M4 supply stripes next to the router's wires at the pins.
proc clear_pins_of_straps { inst direction core_left offset pitch width spacing clearance } {
  set track 0.048
  set moved 0
  while { 1 } {
    lassign [pin_edge_span $inst] low high
    set near {}
    foreach span [m5_strap_spans $core_left $offset $pitch $width $spacing \
                    [expr { $low - $clearance - $pitch }] [expr { $high + $clearance + $pitch }]] {
      lassign $span s_low s_high
      if { $s_low < $high + $clearance - 1e-6 && $s_high > $low - $clearance + 1e-6 } {
        set near $span
      }
    }
    if { $near eq "" } {
      break
    }
    if { [incr moved] > 40 } {
      utl::error FLW 906 "[$inst getName]: no position clear of the M5 straps within 40 tracks."
    }
    set box [$inst getBBox]
    set x [expr { [um [$box xMin]] + $direction * $track }]
    set y [um [$box yMin]]
    $inst setPlacementStatus PLACED
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation [$inst getOrient] -exact
    $inst setPlacementStatus FIRM
  }
  if { $moved > 0 } {
    lassign [pin_edge_span $inst] low high
    puts [format "  %-48s moved %d tracks, pin edge %.3f to %.3f clear of the M5 straps" \
      [$inst getName] [expr { $direction * $moved }] $low $high]
  }
  return $moved
}
