# fdu_top power grid, M1 to M9
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# M7 to M9 alternate VDD and VSS at an even spacing. M9 repeats with the bump columns, so
# every bump pad covers the same four straps of its own rail.
set core_x [um [[[ord::get_db_block] getCoreArea] xMin]]
set centre_x [expr {[um [[[ord::get_db_block] getDieArea] xMax]] / 2.0}]

proc add_even_straps {grid layer setting first_centre} {
  lassign $setting width pitch
  set offset [expr {fmod($first_centre - $width / 2.0 + 100 * $pitch, $pitch)}]
  add_pdn_stripe -grid $grid -layer $layer -width $width -spacing [expr {$pitch / 2.0 - $width}] \
    -pitch $pitch -offset $offset
}

define_pdn_grid -name core -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_even_straps core M7 $::env(PDN_M7) 1.0
add_even_straps core M8 $::env(PDN_M8) 1.0
set m9_pitch [lindex $::env(PDN_M9) 1]
add_even_straps core M9 $::env(PDN_M9) [expr {$centre_x - $m9_pitch / 4.0 - $core_x}]

# The default via arrays break the V6 spacing and the M8 to M9 wires, so those cuts are spread.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Tiles
# Their supply pins are M5 straps, which the core grid's M6 straps cross.
define_pdn_grid -name tiles -voltage_domains CORE -macro -cells $::env(TILE_MASTER) \
  -halo {0 0 0 0} -grid_over_boundary
add_pdn_connect -grid tiles -layers {M5 M6}

# SRAMs
# Their supply pins are M4 straps, so each gets M5 straps of its own, and M6 straps denser
# than the core's carry the current of a whole SRAM down from M7.
define_pdn_grid -name srams -voltage_domains CORE -macro \
  -cells [list $::env(DENSITY_MASTER) $::env(BUFFER_MASTER)] \
  -halo [lrepeat 4 $::env(MACRO_HALO_UM)] -grid_over_boundary
add_even_straps srams M5 $::env(PDN_SRAM_M5) 1.0
add_pdn_connect -grid srams -layers {M4 M5}
add_even_straps srams M6 $::env(PDN_SRAM_M6) 0.5
add_pdn_connect -grid srams -layers {M5 M6}
add_pdn_connect -grid srams -layers {M6 M7} -cut_pitch 0.078

pdngen

check_power_grid -net VDD
check_power_grid -net VSS
