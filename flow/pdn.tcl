read_db $::env(BUILD_DIR)/floorplan.odb
set_thread_count 4

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_y0 [expr {double([$core yMin]) / $dbu}]

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
# M7 to M9 keep the SoC pitch of 10.8 um counted from the die origin, VDD centred at 2.7 um
# and VSS at 8.1 um in each pitch, so that abutted copies and the SoC grid line up. The M8 and
# M9 straps, the block's supply pins, run to the die edges.
# pdngen counts offsets from the core edge to the strap's centre.
set soc_pitch 10.8
set top_width 1.6
set m7_width 0.544
proc soc_offset {core_origin} {
  return [expr {2.7 - $core_origin}]
}

define_pdn_grid -name core -voltage_domains CORE -starts_with POWER -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width $m7_width -pitch $soc_pitch \
  -offset [soc_offset $core_x0]
add_pdn_stripe -grid core -layer M8 -width $top_width -pitch $soc_pitch \
  -offset [soc_offset $core_y0] -extend_to_boundary
add_pdn_stripe -grid core -layer M9 -width $top_width -pitch $soc_pitch \
  -offset [soc_offset $core_x0] -extend_to_boundary

# The cut pitches keep pdngen's via arrays inside the deck's V6 and V8 spacing.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# macro grid
# M5 straps cross each SRAM's M4 supply pins and join the M6 straps of the core grid above.
define_pdn_grid -name sram -macro -cells fakeram7_256x256 -voltage_domains CORE \
  -starts_with POWER -halo {2.16 2.16 2.16 2.16}
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 2.0
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen

write_db $::env(BUILD_DIR)/pdn.odb
