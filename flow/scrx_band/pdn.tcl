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
define_pdn_grid -name sram -voltage_domains CORE -macro -cells {fakeram7_128x64 fakeregfile_128x64} -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid sram -layers {M4 M5}
