# fdu_top pins
# The ring and the drain leave through the band on M4. Pins on the north and south edges
# stand over the tiles, so they are on M7, which the tiles leave free.
set die [[ord::get_db_block] getDieArea]
set die_width [um [$die xMax]]
set centre_x [expr {$die_width / 2.0}]
set tile_height [um [[[ord::get_db] findMaster $::env(TILE_MASTER)] getHeight]]
set band_bottom [expr {$::env(CORE_MARGIN_UM) + $tile_height + 2.0}]
set band_top [expr {[um [$die yMax]] - $::env(CORE_MARGIN_UM) - $tile_height - 2.0}]

proc edge_span {edge low high} {
  return [format "%s:%.3f-%.3f" $edge $low $high]
}

# Core clock at the south centre, in the channel between the middle tiles
# The pin is fixed, since place_pins moves a placed pin with the others: with -placed_status
# it went to the west edge.
place_pin -pin_name clk -layer M7 -location [list $centre_x 0.0] -pin_size {0.064 0.5} \
  -force_to_die_boundary

set_io_pin_constraint -region [edge_span left $band_bottom $band_top] \
  -pin_names [get_ports ring_in_*]
set_io_pin_constraint -region [edge_span right $band_bottom $band_top] \
  -pin_names [concat [get_ports ring_out_*] [get_ports drain_*]]

set half_span $::env(NORTH_PIN_HALF_SPAN_UM)
set_io_pin_constraint -region [edge_span top [expr {$centre_x - $half_span}] [expr {$centre_x + $half_span}]] \
  -pin_names [get_ports dens_*]

set half_span $::env(SOUTH_PIN_HALF_SPAN_UM)
set_io_pin_constraint -region [edge_span bottom [expr {$centre_x - $half_span}] [expr {$centre_x + $half_span}]] \
  -pin_names [concat [get_ports cfg_*] [get_ports {cfg_clk rst_n cfg_rst_n}] [get_ports scan_*]]

# The clock pin is wider than an M7 wire and off the track grid, so the pins beside it
# broke M7 spacing (cfg_addr[0] and cfg_addr[2], 16 nm apart): a micron each side is kept free.
place_pins -hor_layers M4 -ver_layers M7 -min_distance 2 -min_distance_in_tracks \
  -exclude [edge_span bottom [expr {$centre_x - 1.0}] [expr {$centre_x + 1.0}]]
