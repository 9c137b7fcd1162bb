# Timing model of a routed level at one corner

# load this corner alone, so that the model keeps its own clock-to-output
foreach lib_file $::env(HANDOFF_LIBS) {
  read_liberty $lib_file
}
read_db $::env(HANDOFF_DB)
read_spef $::env(HANDOFF_SPEF)

# Free these ports of their case analysis, so that they keep their arcs
set free_ports {}
if {[info exists ::env(HANDOFF_FREE_PORTS)]} {
  set free_ports $::env(HANDOFF_FREE_PORTS)
}

# Leave out the driving cells, which the model would count into every arc, and
# the case analysis on the free ports
set handle [open $::env(HANDOFF_SDC)]
set kept ""
set command ""
set dropped 0
set freed {}
foreach line [split [read $handle] "\n"] {
  append command $line "\n"
  if {![info complete $command] || [string index $line end] eq "\\"} {
    continue
  }
  if {[string match "set_driving_cell *" $command]} {
    incr dropped
  } elseif {[regexp {^set_case_analysis \S+ \[get_ports \{(\S+)\}\]\s*$} $command -> port]
            && $port in $free_ports} {
    lappend freed $port
  } else {
    append kept $command
  }
  set command ""
}
close $handle
foreach port $free_ports {
  if {$port ni $freed} {
    error "handoff_liberty: $::env(HANDOFF_SDC) holds no case analysis on $port to leave out"
  }
}
set handle [open $::env(HANDOFF_VIEW_SDC) w]
puts -nonewline $handle $kept
close $handle
puts "handoff_liberty: $dropped driving cells left out of $::env(HANDOFF_VIEW_SDC)"
if {[llength $freed]} {
  puts "handoff_liberty: case analysis on [join $freed {, }] left out of $::env(HANDOFF_VIEW_SDC)"
}
read_sdc $::env(HANDOFF_VIEW_SDC)

# Keep the level's insertion delay in the model and leave out the source
# latency, which the parent's tree provides.
set_clock_latency -source 0 [all_clocks]

write_timing_model -library_name $::env(HANDOFF_LIBRARY) $::env(HANDOFF_OUT)
puts "handoff_liberty: $::env(HANDOFF_LIBRARY) written to $::env(HANDOFF_OUT)"
