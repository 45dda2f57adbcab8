# fdu_top floorplan stage: die, macros, taps, power grid and pins
source [file join [file dirname [info script]] views.tcl]

read_top_views
read_verilog $::env(NETLIST)
link_design $::env(DESIGN)
set_dont_use_cells

# Die from the tile's own size
# Six tiles and five channels set the width, and the die is held at 2:1, so the band
# between the rows takes what height is left. It must hold a block buffer upright.
# Channels are counted between tile cores, so the outlines stand closer by the tile's margin.
set tile_master [[ord::get_db] findMaster $::env(TILE_MASTER)]
set tile_width [um [$tile_master getWidth]]
set tile_height [um [$tile_master getHeight]]
# The column pitch is rounded up to a whole number of sites and M3 tracks (0.108 um), so
# that every tile's M3 pins stand on the top's tracks: at 94.24 um only the first column did.
set margin $::env(CORE_MARGIN_UM)
set row_height 0.270
set site_width 0.054
set column_grid 0.108
set column_pitch [expr {$tile_width - 2 * $::env(TILE_MARGIN_UM) + $::env(TILE_CHANNEL_UM)}]
set column_pitch [expr {ceil($column_pitch / $column_grid - 1e-6) * $column_grid}]
set channel [expr {$column_pitch - $tile_width}]

set die_width [expr {5 * $column_pitch + $tile_width + 2 * $margin}]
set die_width [expr {ceil($die_width / $site_width - 1e-6) * $site_width}]
set core_height [expr {ceil(($die_width / 2.0 - 2 * $margin) / $row_height - 1e-6) * $row_height}]
set band [expr {$core_height - 2 * $tile_height}]
if {$band < $::env(BAND_MIN_UM)} {
  set core_height [expr {ceil((2 * $tile_height + $::env(BAND_MIN_UM)) / $row_height - 1e-6) * $row_height}]
  set band [expr {$core_height - 2 * $tile_height}]
}
set die_height [expr {$core_height + 2 * $margin}]
puts [format "Die %.3f x %.3f um, tile %.3f x %.3f um, channel %.3f um between outlines, band %.3f um" \
  $die_width $die_height $tile_width $tile_height $channel $band]

initialize_floorplan -site $site_name \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
source $platform_dir/openRoad/make_tracks.tcl

source [file join [file dirname [info script]] macros.tcl]

# Taps, with rows cut around every macro
tapcell -distance $::env(TAP_DISTANCE) \
  -tapcell_master $::env(TAP_CELL) -endcap_master $::env(TAP_CELL) \
  -halo_width_x $::env(MACRO_HALO_UM) -halo_width_y $::env(MACRO_HALO_UM)

source [file join [file dirname [info script]] pdn.tcl]
source [file join [file dirname [info script]] pins.tcl]

# Synthesis buffers, which repair puts back where placement needs them. This also frees
# the top's own scan outputs, whose tie cells reach them through a buffer.
remove_buffers

# Scan flops
source $::env(FLOW_LIB)/scan.tcl
source [file join [file dirname [info script]] scan_swap.tcl]
global_connect

save_stage floorplan
