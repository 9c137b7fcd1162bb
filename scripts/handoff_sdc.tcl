# Constraints of one mode, as sign-off reads them

# load every corner, so that the reference register suits them all
define_corners SS TT FF
foreach corner {SS TT FF} {
  foreach lib_file $::env(HANDOFF_LIBS_$corner) {
    read_liberty -corner $corner $lib_file
  }
}
read_db $::env(HANDOFF_DB)

# Read the parasitics first, because the constraints take the port budgets
# from the registers' mean clock arrival as they are read.
read_spef $::env(HANDOFF_SPEF)

# read the level's file behind the tree in the mode that sign-off sets
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) $::env(HANDOFF_MODE)
read_sdc $::env(HANDOFF_SDC)

write_sdc $::env(HANDOFF_OUT)

# Drop the library from each driving cell. The writer names the first
# corner's library, which a session at another corner does not hold.
set handle [open $::env(HANDOFF_OUT)]
set text [read $handle]
close $handle
set count [regsub -all -line {^(set_driving_cell) -library \S+} $text {\1} text]
set handle [open $::env(HANDOFF_OUT) w]
puts -nonewline $handle $text
close $handle
puts "handoff_sdc: $::env(HANDOFF_MODE) written to $::env(HANDOFF_OUT), $count driving cells"
