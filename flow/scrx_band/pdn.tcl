# Band power grid

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails and straps, supply pins on the M6 straps
define_pdn_grid -name band -voltage_domains CORE -pins M6
add_pdn_stripe -grid band -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid band -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid band -layer M5 -width $::env(STRAP_M5_WIDTH) -spacing $::env(STRAP_M5_SPACING) -pitch $::env(STRAP_PITCH) -offset $::env(STRAP_M5_OFFSET)
add_pdn_stripe -grid band -layer M6 -width 0.288 -spacing 0.096 -pitch $::env(STRAP_PITCH) -offset 0.513
add_pdn_connect -grid band -layers {M1 M2}
add_pdn_connect -grid band -layers {M2 M5}
add_pdn_connect -grid band -layers {M5 M6}

# SRAM supply stripes on M4 reach the M5 straps that cross them
define_pdn_grid -name sram -voltage_domains CORE -macro -cells fakeram7_128x64 -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid sram -layers {M4 M5}

# Feed each corner-turn bank from five strap pairs centred on it. The bank is
# 8.36 um wide, so one pair of the core grid crosses it, wherever the bank
# stands against the grid. Sign-off draws a bank's whole current at its centre
# on one M4 stripe, and the bank 0.6 um from its pair dropped 7.08 mV against
# 7.0 (run r4). The pairs stand 36 M5 tracks apart, which leaves most of the
# tracks over the bank free for signals.
set turn_pairs 5
set turn_pitch 1.728
set turn_master [[ord::get_db] findMaster fakeregfile_128x64]
set turn_width [expr { [$turn_master getWidth] / double([[ord::get_db_block] getDbUnitsPerMicron]) }]
set turn_offset [expr { $turn_width / 2 - ($turn_pairs - 1) * $turn_pitch / 2 \
  - ($::env(STRAP_M5_WIDTH) + $::env(STRAP_M5_SPACING)) / 2 }]
define_pdn_grid -name turn -voltage_domains CORE -macro -cells fakeregfile_128x64 -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid turn -layer M5 -width $::env(STRAP_M5_WIDTH) -spacing $::env(STRAP_M5_SPACING) \
  -pitch $turn_pitch -offset $turn_offset -number_of_straps $turn_pairs
add_pdn_connect -grid turn -layers {M4 M5}
add_pdn_connect -grid turn -layers {M5 M6}
