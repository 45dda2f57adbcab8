# Fanout of register outputs through buffers and inverters, for the clone lists

# Sinks of a driver pin as {name x y}, through buffers and inverters. Scan inputs and
# enables are not part of the broadcast.
proc sinks {iterm} {
  set found {}
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return {}
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lassign [$bterm getFirstPinLocation] placed x y
      lappend found [list [$bterm getName] $x $y]
    }
  }
  foreach load [$net getITerms] {
    if {![$load isInputSignal]} {
      continue
    }
    set inst [$load getInst]
    set master [[$inst getMaster] getName]
    set pin [[$load getMTerm] getName]
    if {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal]} {
          lappend found {*}[sinks $output]
        }
      }
    } elseif {$pin ni {SI SE}} {
      lassign [$load getAvgXY] placed x y
      if {!$placed} {
        lassign [[$inst getBBox] getCenter] x y
      }
      lappend found [list "[$inst getName]/$pin" $x $y]
    }
  }
  return $found
}

# Bounding box of sinks in um, as "W x H", and its half perimeter
proc span {sinks} {
  global dbu
  if {![llength $sinks]} {
    return {0.0 0.0}
  }
  set xs [lsort -integer [lmap sink $sinks {lindex $sink 1}]]
  set ys [lsort -integer [lmap sink $sinks {lindex $sink 2}]]
  return [list [expr {double([lindex $xs end] - [lindex $xs 0]) / $dbu}] \
    [expr {double([lindex $ys end] - [lindex $ys 0]) / $dbu}]]
}

proc output_iterms {inst} {
  set outputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend outputs $iterm
    }
  }
  return $outputs
}

proc range {values} {
  return "[tcl::mathfunc::min {*}$values]-[tcl::mathfunc::max {*}$values]"
}
