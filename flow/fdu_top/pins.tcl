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
# it went to the west edge. It goes in the gap between M7 straps nearest the centre: at the
# centre itself it overlapped a VSS strap, which LVS found as a short.
set clock_half_width 0.032
set strap_clearance 0.1
set pin_top [expr {0.5 * [[ord::get_db_block] getDbUnitsPerMicron]}]
set m7_straps {}
foreach supply {VDD VSS} {
  foreach swire [[[ord::get_db_block] findNet $supply] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M7" && [$box yMin] <= $pin_top} {
        lappend m7_straps [list [um [$box xMin]] [um [$box xMax]]]
      }
    }
  }
}
proc clear_of_straps {x straps margin} {
  foreach strap $straps {
    lassign $strap low high
    if {$x + $margin > $low && $x - $margin < $high} {
      return 0
    }
  }
  return 1
}
set clock_x ""
for {set step 0} {$step < 200} {incr step} {
  foreach candidate [list [expr {$centre_x + 0.008 * $step}] [expr {$centre_x - 0.008 * $step}]] {
    if {$clock_x eq "" && [clear_of_straps $candidate $m7_straps [expr {$clock_half_width + $strap_clearance}]]} {
      set clock_x $candidate
    }
  }
}
if {$clock_x eq ""} {
  error "pins: no gap between M7 straps within 1.6 um of the centre for clk"
}
# One minimum width wide: M7 takes only the widths of its width table (0.032, 0.16 um and up),
# and a 0.064 um pin broke M7.W.3 at sign-off.
place_pin -pin_name clk -layer M7 -location [list $clock_x 0.0] -pin_size {0.032 0.5} \
  -force_to_die_boundary
puts [format "pins: clk at x %.3f um, clear of %d M7 straps" $clock_x [llength $m7_straps]]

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
  -exclude [edge_span bottom [expr {$clock_x - 1.0}] [expr {$clock_x + 1.0}]]
