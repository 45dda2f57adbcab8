# fdu_top macro placement: twelve tiles in two rows, five SRAMs in the band

# Tiles
# Tile n of the north row is at column n in R0, and tile n + 6 below it is mirrored,
# so both pin edges face the band.
set north_y [expr {$die_height - $margin - $tile_height}]
foreach inst [tiles] {
  if {![regexp {tile_0*(\d+)$} [$inst getName] -> index]} {
    error "tile instance [$inst getName] has no tile number"
  }
  set column [expr {$index % 6}]
  set x [expr {$margin + $column * $column_pitch}]
  if {$index < 6} {
    place_macro -macro_name [$inst getName] -location [list $x $north_y] -orientation R0 -exact
  } else {
    place_macro -macro_name [$inst getName] -location [list $x $margin] -orientation MX -exact
  }
}

# SRAMs
# Bump columns stand 25 um either side of the centre and every 50 um beyond. The density
# copies take the two inner columns and the block buffers the next ones out, so that each
# SRAM has a bump of each rail over it. Every SRAM turns its pin edge to the issue logic
# at the centre, so the western ones are mirrored.
set centre_x [expr {$die_width / 2.0}]
set centre_y [expr {$die_height / 2.0}]
set pitch $::env(BUMP_PITCH_UM)

proc place_sram {inst column_x bottom} {
  global centre_x
  set width [um [[$inst getMaster] getWidth]]
  set x [expr {$column_x - $width / 2.0}]
  set orientation [expr {$column_x < $centre_x ? "MY" : "R0"}]
  place_macro -macro_name [$inst getName] -location [list $x $bottom] -orientation $orientation
  set box [$inst getBBox]
  puts [format "%s at %.3f %.3f %s" [$inst getName] [um [$box xMin]] [um [$box yMin]] $orientation]
}

set density [srams $::env(DENSITY_MASTER)]
set buffers [srams $::env(BUFFER_MASTER)]
if {[llength $density] != 3 || [llength $buffers] != 2} {
  error "expected three $::env(DENSITY_MASTER) and two $::env(BUFFER_MASTER), found [llength $density] and [llength $buffers]"
}

set density_height [um [[[lindex $density 0] getMaster] getHeight]]
set gap $::env(SRAM_GAP_UM)
set west_column [expr {$centre_x - $pitch / 2.0}]
set east_column [expr {$centre_x + $pitch / 2.0}]
place_sram [lindex $density 0] $west_column [expr {$centre_y + $gap / 2.0}]
place_sram [lindex $density 1] $west_column [expr {$centre_y - $gap / 2.0 - $density_height}]
place_sram [lindex $density 2] $east_column [expr {$centre_y - $density_height / 2.0}]

set buffer_height [um [[[lindex $buffers 0] getMaster] getHeight]]
place_sram [lindex $buffers 0] [expr {$west_column - $pitch}] [expr {$centre_y - $buffer_height / 2.0}]
place_sram [lindex $buffers 1] [expr {$east_column + $pitch}] [expr {$centre_y - $buffer_height / 2.0}]

foreach inst [concat [tiles] $density $buffers] {
  $inst setPlacementStatus FIRM
}
