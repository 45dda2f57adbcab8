# fdu_tile signal pins, all on the south edge
#
# The tile is placed R0 in the north row and MX in the south row, so this edge
# always faces the band. Pins run west to east by lane and, within a lane, by
# field and bit, the order in which the column register lays out its bits.
# Each chain's scan_in and scan_out sit at the middle of the chain's stripe.

proc lane_ports {lane} {
  set ports [list "upd_valid\[$lane\]"]
  foreach {field width} {upd_owner 4 upd_entry 5 upd_scale 4 upd_factor 32} {
    for {set bit 0} {$bit < $width} {incr bit} {
      lappend ports "$field\[[expr {$lane * $width + $bit}]\]"
    }
  }
  return $ports
}

proc bus_ports {pattern} {
  set ports [get_ports $pattern]
  if {![llength $ports]} {
    error "pins: no port matches $pattern"
  }
  set names {}
  foreach port $ports {
    lappend names [get_full_name $port]
  }
  return [lsort -dictionary $names]
}

set order [concat \
  [lane_ports 0] \
  [bus_ports upd_value*] [bus_ports tile_id*] [bus_ports upd_clear] \
  [bus_ports clk] [bus_ports rst_n] \
  [lane_ports 1] \
  [bus_ports acc_rd_en] [bus_ports acc_rd_entry*] [bus_ports acc_rd_data*] \
  [bus_ports flag_nan] [bus_ports flag_ovf] [bus_ports scan_en] \
  [lane_ports 2]]

set chains $::env(SCAN_CHAINS)
for {set k [expr {$chains - 1}]} {$k >= 0} {incr k -1} {
  set slot [expr {int(double([llength $order] + 2 * $chains) * (2 * $k + 1) / (2 * $chains))}]
  set order [linsert $order $slot "scan_in\[$k\]" "scan_out\[$k\]"]
}

# Every port is placed exactly once
set names [lsort [bus_ports *]]
if {[lsort $order] ne $names} {
  error "pins: the order list does not match the ports"
}

# Pins on the layer's tracks, spread over the core width
set layer $::env(SIGNAL_PIN_LAYER)
set pitch 0.036
set offset 0.009
set first [expr {$::env(CORE_MARGIN) + 1.0}]
set span [expr {$::env(CORE_WIDTH) - 2.0}]
set spacing [expr {$span / ([llength $order] - 1)}]
set index 0
foreach name $order {
  set track [expr {round(($first + $index * $spacing - $offset) / $pitch)}]
  set x [expr {$offset + $track * $pitch}]
  place_pin -pin_name $name -layer $layer -location [list $x 0.054] -pin_size {0.018 0.108}
  incr index
}
