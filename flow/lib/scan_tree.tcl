# Scan chains ordered along the built clock tree, with lock-up latches between far leaves

namespace eval scan {}

proc scan::driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc scan::driver_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "scan: [$inst getName] has no output"
}

proc scan::is_repeater {inst} {
  return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

# Scan inputs that net reaches through buffers, inverters and lock-up latches, as
# {flop SI-iterm} or {port bterm}
proc scan::next_links {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set more {}
    foreach current $nets {
      foreach bterm [$current getBTerms] {
        if {[string match scan_out* [$bterm getName]]} {
          lappend found [list port $bterm]
        }
      }
      foreach iterm [$current getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {[regexp $::env(SCAN_FLOP_PATTERN) $master] && $pin eq "SI"} {
          lappend found [list flop $iterm]
        } elseif {[scan::is_repeater $inst] && $pin eq "A"} {
          lappend more [[$inst findITerm Y] getNet]
        } elseif {[string match DLL* $master] && $pin eq "D"} {
          lappend more [[$inst findITerm Q] getNet]
        }
      }
    }
    set nets [lsearch -all -inline -not $more NULL]
  }
  return $found
}

# Flops of the chain that starts at in_port, in shift order
proc scan::chain_flops {in_port} {
  set flops {}
  set net [[[ord::get_db_block] findBTerm $in_port] getNet]
  while 1 {
    set links [scan::next_links $net]
    if {[llength $links] != 1} {
      error "scan: the chain from $in_port has [llength $links] loads after [llength $flops] flops"
    }
    lassign [lindex $links 0] kind term
    if {$kind eq "port"} {
      return $flops
    }
    set inst [$term getInst]
    lappend flops $inst
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL"} {
      error "scan: [$inst getName] on the chain from $in_port has no output net"
    }
  }
}

# The net that feeds a scan input, past the buffers and lock-up latches that serve that
# input alone (hold buffers, for one). A buffer whose input is a port is kept. Returns
# {net cells}.
proc scan::link_source {term} {
  set net [$term getNet]
  set cells {}
  while 1 {
    set driver [scan::driver $net]
    if {$driver eq "" || [llength [$net getITerms]] + [llength [$net getBTerms]] != 2} {
      break
    }
    set inst [$driver getInst]
    if {[scan::is_repeater $inst]} {
      set input [[$inst findITerm A] getNet]
    } elseif {[string match scan_lockup_* [$inst getName]]} {
      set input [[$inst findITerm D] getNet]
    } else {
      break
    }
    if {$input eq "NULL" || [llength [$input getBTerms]]} {
      break
    }
    lappend cells $inst
    set net $input
  }
  return [list $net $cells]
}

# Takes a scan input off its chain with the cells that served it alone; returns their count
proc scan::unlink {term} {
  lassign [scan::link_source $term] source cells
  $term disconnect
  foreach inst $cells {
    set net [[scan::driver_of $inst] getNet]
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} {
      odb::dbNet_destroy $net
    }
  }
  return [llength $cells]
}

proc scan::output_net {inst} {
  set net [[$inst findITerm QN] getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] [$inst getName]_scan_qn]
    [$inst findITerm QN] connect $net
  }
  return $net
}

# Clock tree

# Nets from a flop's clock leaf up to the root, through buffers, inverters and clock gates
proc scan::clock_path {inst} {
  set nets {}
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    lappend nets $net
    set driver [scan::driver $net]
    if {$driver eq ""} {
      break
    }
    set source [$driver getInst]
    set input [$source findITerm A]
    if {$input eq "NULL"} {
      set input [$source findITerm CLK]
    }
    if {$input eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
  return $nets
}

# Arrival of the rising clock edge at a pin in ps, the earliest (min) or latest (max) of
# the corner. The corner is read from OpenSTA's path tags, as /opt/signoff/sdc.tcl does, and
# the tags exist only once a full search has run, so the first call runs one. Arrivals are
# kept until scan::forget_arrivals.
proc scan::clock_arrival {pin corner side} {
  variable arrivals
  if {![info exists arrivals]} {
    sta::worst_slack_cmd max
    set arrivals [dict create]
  }
  if {[dict exists $arrivals $pin $corner $side]} {
    return [dict get $arrivals $pin $corner $side]
  }
  set vertex [lindex [[lindex [get_pins $pin] 0] vertices] 0]
  set found ""
  set paths [$vertex path_iterator rise $side]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock (?:prop|ideal)\)} [$path tag] -> tag_corner clock]} {
      continue
    }
    if {$tag_corner ne $corner} {
      continue
    }
    set time [expr {([$path arrival] - [[sta::find_clock $clock] time rise]) * 1e12}]
    if {$found eq "" || ($side eq "max" ? $time > $found : $time < $found)} {
      set found $time
    }
  }
  $paths finish
  if {$found eq ""} {
    error "scan: no clock arrival at $pin in corner $corner"
  }
  dict set arrivals $pin $corner $side $found
  return $found
}

proc scan::forget_arrivals {} {
  variable arrivals
  unset -nocomplain arrivals
}

proc scan::pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# How much later the capture flop's clock can come than the launch flop's at a corner, in ps:
# its latest arrival less the launch's earliest, less the spread of the shared path, which
# both edges take at once
proc scan::clock_exposure {launch capture corner} {
  set launch_path [scan::clock_path $launch]
  set capture_path [scan::clock_path $capture]
  set launch_names [lmap net $launch_path {$net getName}]
  set shared ""
  foreach net $capture_path {
    if {[lsearch -exact $launch_names [$net getName]] >= 0} {
      set shared $net
      break
    }
  }
  set credit 0.0
  if {$shared ne "" && [set driver [scan::driver $shared]] ne ""} {
    set pin [scan::pin_name $driver]
    set credit [expr {[scan::clock_arrival $pin $corner max] - [scan::clock_arrival $pin $corner min]}]
  }
  set late [scan::clock_arrival [scan::pin_name [$capture findITerm CLK]] $corner max]
  set early [scan::clock_arrival [scan::pin_name [$launch findITerm CLK]] $corner min]
  return [expr {$late - $early - $credit}]
}

# Order

# Keys of points {key x y} along a U: up the west half in serpentine rows of band um, and
# back down the east half
proc scan::order_points {points band} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set step [expr {max(1, int($band * $dbu))}]
  set points [lsort -real -index 1 $points]
  set half [expr {([llength $points] + 1) / 2}]
  set ordered {}
  foreach side {west east} part [list [lrange $points 0 [expr {$half - 1}]] [lrange $points $half end]] {
    set rows {}
    foreach point $part {
      dict lappend rows [expr {int([lindex $point 2]) / $step}] $point
    }
    set keys [lsort -integer [dict keys $rows]]
    if {$side eq "east"} {
      set keys [lreverse $keys]
    }
    set turn 0
    foreach key $keys {
      set row [lsort -real -index 1 [dict get $rows $key]]
      if {$turn % 2} {
        set row [lreverse $row]
      }
      foreach point $row {
        lappend ordered [lindex $point 0]
      }
      incr turn
    }
  }
  return $ordered
}

# Flops grouped by clock leaf, the leaves in a U through the chain's stripe, and each leaf's
# flops by nearest neighbour from where the previous leaf ended
proc scan::order_by_tree {flops start_x start_y band} {
  set leaves [dict create]
  foreach inst $flops {
    dict lappend leaves [[[$inst findITerm CLK] getNet] getName] $inst
  }
  set points {}
  dict for {leaf members} $leaves {
    set sum_x 0.0
    set sum_y 0.0
    foreach inst $members {
      lassign [$inst getLocation] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    lappend points [list $leaf [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]]
  }

  set ordered {}
  set at_x $start_x
  set at_y $start_y
  foreach leaf [scan::order_points $points $band] {
    set left [dict get $leaves $leaf]
    while {[llength $left]} {
      set best 0
      set best_distance ""
      set index 0
      foreach inst $left {
        lassign [$inst getLocation] x y
        set distance [expr {abs($x - $at_x) + abs($y - $at_y)}]
        if {$best_distance eq "" || $distance < $best_distance} {
          set best $index
          set best_distance $distance
        }
        incr index
      }
      set inst [lindex $left $best]
      set left [lreplace $left $best $best]
      lappend ordered $inst
      lassign [$inst getLocation] at_x at_y
    }
  }
  return $ordered
}

# A chain neither starts nor ends on a flop whose name matches pattern (a synchronizer's
# first stage): such an end trades places with the nearest other flop.
proc scan::clear_ends {chain pattern} {
  foreach index [list 0 [expr {[llength $chain] - 1}]] step {1 -1} {
    if {![regexp $pattern [[lindex $chain $index] getName]]} {
      continue
    }
    for {set other [expr {$index + $step}]} {$other >= 0 && $other < [llength $chain]} {incr other $step} {
      if {![regexp $pattern [[lindex $chain $other] getName]]} {
        set flop [lindex $chain $index]
        lset chain $index [lindex $chain $other]
        lset chain $other $flop
        break
      }
    }
    if {[regexp $pattern [[lindex $chain $index] getName]]} {
      error "scan: every flop of a chain is a synchronizer's first stage"
    }
  }
  return $chain
}

# Restitch

# Latch between launch and capture, transparent while the launch clock is low, so that the
# bit reaches the capture flop half a cycle after the launch edge. It stands on the launch
# flop's leaf, beside it. Returns the net that the capture flop's SI takes.
proc scan::add_lockup {name master launch} {
  set block [ord::get_db_block]
  set latch [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  [$latch findITerm CLK] connect [[$launch findITerm CLK] getNet]
  [$latch findITerm D] connect [scan::output_net $launch]
  set net [odb::dbNet_create $block ${name}_q]
  [$latch findITerm Q] connect $net
  lassign [$launch getLocation] x y
  $latch setLocation $x $y
  $latch setPlacementStatus PLACED
  return $net
}

# Chains the flops of the chain from in_port to out_port again, in the given order, with a
# lock-up latch wherever the capture clock can come more than limit_ps later than the
# launch clock at any of corners. Returns {links_changed latches buffers_removed}.
proc scan::restitch {in_port out_port order corners limit_ps latch_master} {
  set block [ord::get_db_block]
  set old [scan::chain_flops $in_port]
  if {[lsort [lmap inst $old {$inst getName}]] ne [lsort [lmap inst $order {$inst getName}]]} {
    error "scan: the new order of $in_port holds other flops than its chain"
  }
  set old_links {}
  set previous $in_port
  foreach inst $old {
    dict set old_links "$previous [$inst getName]" 1
    set previous [$inst getName]
  }
  dict set old_links "$previous $out_port" 1

  # Exit at the port's own buffer, or at the port
  set out_term [$block findBTerm $out_port]
  set port_driver [scan::driver [$out_term getNet]]
  if {$port_driver ne "" && [scan::is_repeater [$port_driver getInst]]} {
    set exit_term [[$port_driver getInst] findITerm A]
  } else {
    set exit_term $out_term
  }

  # Links that take a latch, decided before any edit, while the arrivals hold
  scan::forget_arrivals
  set lockups {}
  set previous ""
  foreach inst $order {
    if {$previous ne ""
        && [[[$previous findITerm CLK] getNet] getName] ne [[[$inst findITerm CLK] getNet] getName]} {
      set exposure [tcl::mathfunc::max {*}[lmap corner $corners {scan::clock_exposure $previous $inst $corner}]]
      if {$exposure > $limit_ps} {
        dict set lockups [$inst getName] 1
      }
    }
    set previous $inst
  }
  scan::forget_arrivals

  # Old links off
  set entry [lindex [scan::link_source [[lindex $old 0] findITerm SI]] 0]
  set removed 0
  foreach inst $old {
    incr removed [scan::unlink [$inst findITerm SI]]
  }
  incr removed [scan::unlink $exit_term]

  # New links
  set changed 0
  set latches 0
  set net $entry
  set previous ""
  foreach inst $order {
    set link_name "[expr {$previous eq "" ? $in_port : [$previous getName]}] [$inst getName]"
    if {![dict exists $old_links $link_name]} {
      incr changed
    }
    if {[dict exists $lockups [$inst getName]]} {
      set net [scan::add_lockup [format "scan_lockup_%s_%d" [regsub -all {\W} $in_port ""] $latches] \
        $latch_master $previous]
      incr latches
    }
    [$inst findITerm SI] connect $net
    set net [scan::output_net $inst]
    set previous $inst
  }
  if {![dict exists $old_links "[$previous getName] $out_port"]} {
    incr changed
  }
  $exit_term connect $net
  return [list $changed $latches $removed]
}
