# Top power grid

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Keep the top's M5 and M6 straps off the bands while the grid is made. The
# bands' own M6 straps are their supply pins, and top straps over them either
# touched a pin of the other supply or doubled its vias to M7.
source $::env(PROJECT_DIR)/flow/macro_query.tcl
set block [ord::get_db_block]
foreach inst [macros_of_master scrx_band] {
  set box [$inst getBBox]
  foreach layer {M5 M6} {
    odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
}

# Put a VSS strap of M9 under the centre of each bump column, so that every VSS
# pad holds three VSS straps and every VDD pad two VDD straps. The top's VSS
# drop is the larger, because the strip's SRAMs stand far from the VSS bumps.
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [expr { ([$die xMax] - [$die xMin]) / double([$block getDbUnitsPerMicron]) }]
set core_left [expr { ([$core xMin] - [$die xMin]) / double([$block getDbUnitsPerMicron]) }]
set columns [expr { int(floor(($die_width - $::env(BUMP_PAD)) / $::env(BUMP_PITCH))) + 1 }]
set first_column [expr { ($die_width - ($columns - 1) * $::env(BUMP_PITCH)) / 2 }]
set mesh_offset [expr { fmod($first_column - $core_left, $::env(STRAP_MESH_PITCH)) }]
puts [format "Top grid: M9 offset %.3f um for bump columns from %.3f um" $mesh_offset $first_column]

# rails and straps in the strip and channels, M7 to M9 over the whole die
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch $::env(STRAP_M5_PITCH) -offset $::env(STRAP_M5_OFFSET)
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch $::env(STRAP_M5_PITCH) -offset 0.513
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.5 -pitch $::env(STRAP_M7_PITCH) -offset $::env(STRAP_M7_OFFSET)
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 1.6 -pitch $::env(STRAP_MESH_PITCH) -offset 4.0
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 1.6 -pitch $::env(STRAP_MESH_PITCH) -offset $mesh_offset
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
# Space the M6 to M7 and M8 to M9 cuts wider than the generator's default, which breaks the via spacing rules.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# bands join the M7 straps at their M6 supply pins
define_pdn_grid -name band -voltage_domains CORE -macro -cells scrx_band -halo {0 0 0 0}
add_pdn_connect -grid band -layers {M6 M7} -cut_pitch {0.34 0.08}

# SRAM supply stripes on M4 reach M5 straps over the macro. Sign-off draws an
# SRAM's whole current at its centre, on one stripe, so one VSS and VDD pair
# straddles the centre and eight more spread the current along that stripe.
# With a single core strap at the macro's edge the SRAM dropped 57 mV.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells fakeregfile_128x64 -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 0.864 -offset 0.628 -number_of_straps 9
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
