# Scan chains of fdu_top's own flops, stitched by location
# The clk flops are split into vertical stripes of equal count, west to east, one chain
# each, and the cfg_clk flops make one chain. The head and tail registers of the chains
# through the tiles are plain flops, so they stay out. A chain never starts or ends on the first
# stage of a crossing's synchronizer, so such a flop at an end trades places with the
# nearest other flop of the chain.

proc scan_clock_port {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set ports [$net getBTerms]
    if {[llength $ports]} {
      return [[lindex $ports 0] getName]
    }
    set driver NULL
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq "NULL"} {
      break
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      error "scan: clock of [[$iterm getInst] getName] comes from [$driver getName] ($master)"
    }
  }
  error "scan: clock of [[$iterm getInst] getName] reaches no port"
}

proc scan_ends_clear {chain pattern} {
  foreach end {first last} {
    set index [expr {$end eq "first" ? 0 : [llength $chain] - 1}]
    set step [expr {$end eq "first" ? 1 : -1}]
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

# Flops by clock
set domains [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp $::env(SCAN_FLOP_PATTERN) [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    dict lappend domains [scan_clock_port [$inst findITerm CLK]] [list $inst $x]
  }
}
dict for {clock flops} $domains {
  puts "scan: [llength $flops] flops on $clock"
}

foreach {clock first_chain chains} $::env(SCAN_TOP_CHAINS) {
  if {![dict exists $domains $clock]} {
    error "scan: no flops on $clock"
  }
  set flops [lsort -integer -index 1 [dict get $domains $clock]]
  set count [llength $flops]
  set length [expr {($count + $chains - 1) / $chains}]
  if {$length > $::env(SCAN_MAX_LENGTH)} {
    error "scan: $count flops on $clock give chains of $length, over $::env(SCAN_MAX_LENGTH)"
  }
  for {set k 0} {$k < $chains} {incr k} {
    set stripe {}
    foreach entry [lrange $flops [expr {$k * $length}] [expr {($k + 1) * $length - 1}]] {
      lappend stripe [lindex $entry 0]
    }
    set chain [scan::order_by_location $stripe 1.08]
    set chain [scan_ends_clear $chain $::env(SCAN_SYNC_FIRST_STAGE)]
    set index [expr {$first_chain + $k}]
    scan::stitch $chain "scan_in\[$index\]" "scan_out\[$index\]"
    puts "scan: chain $index on $clock has [llength $chain] flops, from [[lindex $chain 0] getName] to [[lindex $chain end] getName]"
  }
  dict unset domains $clock
}
if {[dict size $domains]} {
  error "scan: no chain for the flops on [dict keys $domains]"
}
