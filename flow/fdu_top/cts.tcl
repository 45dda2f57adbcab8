# fdu_top clock tree, then setup and hold repair at both corners against the built tree
source [file join [file dirname [info script]] views.tcl]

load_top_stage placed
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Macro clock pins off the tree
# The builder puts the tiles, the SRAMs and the clock gates on one macro tree and levels
# the registers to it with delay buffers, which gave 575 to 831 ps of insertion. The tiles
# and SRAMs are taken off and hung on the register tree once it is built.
set sram_clocks {}
foreach inst [concat [srams $::env(DENSITY_MASTER)] [srams $::env(BUFFER_MASTER)]] {
  set iterm [$inst findITerm clk]
  lappend sram_clocks $iterm
  $iterm disconnect
}
set tile_clocks {}
foreach inst [tiles] {
  set iterm [$inst findITerm clk]
  lappend tile_clocks $iterm
  $iterm disconnect
}

# Register tree
# The builder treats the clock gates as macros, so their clusters are kept small: with four
# gates across up to 173 um a leaf, their clock slew reached 120 ps.
clock_tree_synthesis -root_buf $::env(CTS_ROOT_BUFFER) -buf_list $::env(CTS_BUFFERS) -sink_clustering_enable \
  -macro_clustering_size $::env(CTS_GATE_CLUSTER_SIZE) -macro_clustering_max_diameter $::env(CTS_GATE_CLUSTER_UM)
set clock_net [[$block findBTerm clk] getNet]

proc add_clock_buffer {name master x y input_net} {
  global block
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input_net
  [$inst findITerm Y] connect $net
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
  return $net
}

# Delays the given inputs, all on one net, by one more buffer beside the first of them
proc add_delay {iterms} {
  global delays
  set net [[lindex $iterms 0] getNet]
  lassign [[[lindex $iterms 0] getInst] getLocation] x y
  set delayed [add_clock_buffer clk_delay_$delays $::env(CTS_DELAY_BUFFER) $x $y $net]
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $delayed
  }
  incr delays
}
set delays 0

# Root buffer where the clock enters the band
# The port drives this buffer alone, over the channel between the middle tiles, so its slew
# does not depend on the wire to the tree. Placed in the channel, it was legalized to the
# west edge of the band.
set band_bottom [expr {($::env(CORE_MARGIN_UM) + [um [[[ord::get_db] findMaster $::env(TILE_MASTER)] getHeight]]) * $dbu}]
lassign [[lindex [$clock_net getBTerms] 0] getFirstPinLocation] found pin_x pin_y
set tree_roots {}
foreach iterm [$clock_net getITerms] {
  lappend tree_roots $iterm
  $iterm disconnect
}
set root_net [add_clock_buffer clk_root $::env(CTS_PORT_BUFFER) $pin_x [expr {$band_bottom + $dbu}] $clock_net]
foreach iterm $tree_roots {
  $iterm connect $root_net
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement

# SRAMs on a leaf of the register tree
# Each SRAM takes the ungated leaf, within SRAM_LEAF_RADIUS_UM of its clock pin, whose
# registers clock nearest to the mean of all registers. The nearest ungated leaf alone
# clocked the block buffers 145 ps after the flops that write them (hold -98 ps at FF). A
# leaf behind a clock gate must never be taken, since the SRAM would then miss the edges
# that the gate holds back.
proc register_leaves {clock_net through_gates} {
  set leaves [dict create]
  set nets [list $clock_net]
  while {[llength $nets]} {
    set next {}
    foreach net $nets {
      set sinks {}
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {[string match SDFH* $master] && $pin eq "CLK"} {
          lappend sinks [$inst getName]/CLK
        } elseif {[regexp {^(BUF|CKINV|INV)} $master] && $pin eq "A"} {
          lappend next [[$inst findITerm Y] getNet]
        } elseif {$through_gates && [string match ICG* $master] && $pin eq "CLK"} {
          lappend next [[$inst findITerm GCLK] getNet]
        }
      }
      if {[llength $sinks]} {
        dict set leaves $net $sinks
      }
    }
    set nets [lsearch -all -inline -not $next NULL]
  }
  return $leaves
}

proc mean_arrival_ps {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property [get_pins $pin] arrival_max_rise]}]
  }
  return [expr {$sum / [llength $pins]}]
}

set all_sinks [concat {*}[dict values [register_leaves $root_net 1]]]
set register_mean [mean_arrival_ps $all_sinks]
set leaf_arrival [dict create]
dict for {net sinks} [register_leaves $root_net 0] {
  dict set leaf_arrival $net [mean_arrival_ps $sinks]
}
set radius [expr {$::env(SRAM_LEAF_RADIUS_UM) * $dbu}]
foreach iterm $sram_clocks {
  lassign [$iterm getAvgXY] found x y
  set best ""
  set best_gap 1e18
  dict for {net arrival} $leaf_arrival {
    foreach other [$net getITerms] {
      if {![$other isOutputSignal]} {
        continue
      }
      lassign [[$other getInst] getLocation] leaf_x leaf_y
      set gap [expr {abs($arrival - $register_mean)}]
      if {abs($leaf_x - $x) + abs($leaf_y - $y) <= $radius && $gap < $best_gap} {
        set best $net
        set best_driver [$other getInst]
        set best_gap $gap
        set best_distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
      }
    }
  }
  if {$best eq ""} {
    error "cts: no register leaf within $::env(SRAM_LEAF_RADIUS_UM) um of [[$iterm getInst] getName]"
  }

  # The SRAM takes a buffer of its own on the leaf buffer's input, outside its halo beside
  # the clock pin, so that it sees the leaf's arrival with a sharp edge. Hung on the leaf
  # itself, three SRAMs shared one BUFx8 with 133 ps of clock slew, and hold repair then
  # strung up to 17 buffers on their address bits.
  set sram [$iterm getInst]
  set box [$sram getBBox]
  set gap [expr {($::env(MACRO_HALO_UM) + 1.0) * $dbu}]
  if {abs($x - [$box xMin]) < abs($x - [$box xMax])} {
    set buffer_x [expr {[$box xMin] - $gap}]
  } else {
    set buffer_x [expr {[$box xMax] + $gap}]
  }
  set parent [[$best_driver findITerm A] getNet]
  set sram_net [add_clock_buffer clk_sram_[regsub -all {\W} [$sram getName] _] $::env(CTS_SRAM_BUFFER) \
    $buffer_x $y $parent]
  $iterm connect $sram_net
  puts [format "cts: %s clocked beside %s, %.1f um away, its registers at %.1f ps against a mean of %.1f ps" \
    [$sram getName] [$best getName] [um $best_distance] [dict get $leaf_arrival $best] $register_mean]
}
estimate_parasitics -placement

# Gated and ungated registers
# The builder leaves the registers behind clock gates later than the ungated ones, so the
# early side gets one more buffer at its root, at the slow corner, until the two means are
# within CTS_BALANCE_PS or a buffer turns the gap round.
proc tile_insertion_ps {liberty} {
  set channel [open $liberty]
  set text [read $channel]
  close $channel
  set values {}
  foreach kind {min max} {
    set pattern [string map [list KIND $kind] {timing_type : KIND_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([-0-9.]+)"\)}]
    if {![regexp $pattern $text -> value]} {
      error "cts: $liberty has no ${kind}_clock_tree_path"
    }
    lappend values $value
  }
  return [expr {([lindex $values 0] + [lindex $values 1]) / 2.0}]
}


# The input on the root net whose branch reaches the given pin
proc root_input {iterm} {
  global root_net
  while 1 {
    set net [$iterm getNet]
    if {[$net getName] eq [$root_net getName]} {
      return $iterm
    }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq ""} {
      error "cts: [[$iterm getInst] getName] is not below the clock root"
    }
    set iterm [$driver findITerm A]
    if {$iterm eq "NULL"} {
      set iterm [$driver findITerm CLK]
    }
  }
}

proc balance {name early_pins late_pins early_inputs late_inputs {late_offset 0.0}} {
  set count 0
  while 1 {
    set early [mean_arrival_ps $early_pins]
    set late [expr {[mean_arrival_ps $late_pins] + $late_offset}]
    set gap [expr {$late - $early}]
    puts [format "cts: %s, %.1f ps against %.1f ps" $name $early $late]
    if {abs($gap) < $::env(CTS_BALANCE_PS) || ($count > 0 && $gap * $last < 0)
        || ($gap < 0 && ![llength $late_inputs])} {
      break
    }
    if {$count >= 20} {
      error [format "cts: %s still %.1f ps apart after %d buffers" $name $gap $count]
    }
    add_delay [expr {$gap > 0 ? $early_inputs : $late_inputs}]
    estimate_parasitics -placement
    set last $gap
    incr count
  }
  return $count
}

set gated_pins {}
set ungated_pins {}
set ungated_input ""
foreach inst [$block getInsts] {
  if {![regexp $::env(SCAN_FLOP_PATTERN) [[$inst getMaster] getName]]} {
    continue
  }
  set clock [[$inst findITerm CLK] getNet]
  set driver ""
  set behind_gate 0
  while {$clock ne "NULL" && ![llength [$clock getBTerms]]} {
    set driver ""
    foreach other [$clock getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq ""} {
      break
    }
    if {[string match ICG* [[$driver getMaster] getName]]} {
      set behind_gate 1
    }
    set input [$driver findITerm A]
    set clock [[expr {$input eq "NULL" ? [$driver findITerm CLK] : $input}] getNet]
  }
  if {$clock eq "NULL" || [[lindex [$clock getBTerms] 0] getName] ne "clk"} {
    continue
  }
  if {$behind_gate} {
    lappend gated_pins [$inst getName]/CLK
  } else {
    lappend ungated_pins [$inst getName]/CLK
    if {$ungated_input eq ""} {
      set ungated_input [root_input [$inst findITerm CLK]]
    }
  }
}
set gated_inputs {}
foreach iterm [$root_net getITerms] {
  if {[$iterm isInputSignal] && [[$iterm getInst] getName] ne [[$ungated_input getInst] getName]} {
    lappend gated_inputs $iterm
  }
}
set register_delays [balance "[llength $ungated_pins] ungated against [llength $gated_pins] gated registers" \
  $ungated_pins $gated_pins [list $ungated_input] $gated_inputs]

# Tile trunk
# From the band above the clock pin to a buffer at each quarter of the band, which feeds a
# buffer in each of its three columns. Each column buffer stands in the middle of the band
# and drives the clock pins of the column's two tiles. The tiles' flops are to clock at the
# registers' mean, so a column whose pins see the clock earlier than that less the tile's
# insertion delay gets delay buffers of its own, and if the tiles are late on the whole, the
# registers' roots do.
set columns [dict create]
foreach iterm $tile_clocks {
  regexp {(\d+)$} [[$iterm getInst] getName] -> index
  dict lappend columns [expr {[scan $index %d] % 6}] $iterm
}
set column_x [dict create]
dict for {column pins} $columns {
  lassign [[lindex $pins 0] getAvgXY] found x y
  dict set column_x $column $x
}
set band_middle [expr {[[$block getDieArea] yMax] / 2.0}]
set centre_x [expr {([dict get $column_x 0] + [dict get $column_x 5]) / 2.0}]
set trunk_net [add_clock_buffer clk_tile_trunk $::env(CTS_PORT_BUFFER) $centre_x [expr {$band_bottom + $dbu}] $root_net]
set column_inputs [dict create]
foreach {side quarter} {west 1 east 4} {
  set side_net [add_clock_buffer clk_tile_$side $::env(CTS_PORT_BUFFER) [dict get $column_x $quarter] $band_middle \
    $trunk_net]
  foreach column [expr {$side eq "west" ? {0 1 2} : {3 4 5}}] {
    set column_net [add_clock_buffer clk_tile_column$column $::env(CTS_TILE_BUFFER) [dict get $column_x $column] \
      $band_middle $side_net]
    foreach iterm [dict get $columns $column] {
      $iterm connect $column_net
    }
    dict set column_inputs $column [[$block findInst clk_tile_column$column] findITerm A]
  }
}
estimate_parasitics -placement

set insertion [tile_insertion_ps [lsearch -inline $::env(MACRO_LIBS_SLOW) *$::env(TILE_MASTER)*]]
set register_pins [concat $ungated_pins $gated_pins]
set tile_pins [lmap iterm $tile_clocks {string cat [[$iterm getInst] getName] /clk}]
set register_inputs {}
foreach iterm [$root_net getITerms] {
  if {[$iterm isInputSignal] && [[$iterm getInst] getName] ne "clk_tile_trunk"} {
    lappend register_inputs $iterm
  }
}
incr register_delays [balance "registers against tile flops less their insertion delay" \
  $register_pins $tile_pins $register_inputs {} $insertion]

set tile_delays 0
set target [expr {[mean_arrival_ps $register_pins] - $insertion}]
dict for {column input} $column_inputs {
  set pins [lmap iterm [dict get $columns $column] {string cat [[$iterm getInst] getName] /clk}]
  set count 0
  while {[set lead [expr {$target - [mean_arrival_ps $pins]}]] >= $::env(CTS_BALANCE_PS)} {
    if {$count >= 20} {
      error [format "cts: column %d tiles still %.1f ps early after %d buffers" $column $lead $count]
    }
    add_delay [list $input]
    set input [[$block findInst clk_delay_[expr {$delays - 1}]] findITerm A]
    estimate_parasitics -placement
    incr count
  }
  incr tile_delays $count
  puts [format "cts: column %d tile pins at %.1f ps for %.1f ps, %d delay buffers" $column [mean_arrival_ps $pins] \
    $target $count]
}
puts [format "cts: %d delay buffers for the registers, %d for the tiles; registers at %.1f ps, tile flops at %.1f ps" \
  $register_delays $tile_delays [mean_arrival_ps $register_pins] [expr {[mean_arrival_ps $tile_pins] + $insertion}]]

# Port budgets follow the tree's mean arrival, so the SDC is read again now that it exists
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_stage cts_tree
foreach corner {slow fast} {
  report_clock_latency -include_internal_latency -scenes $corner > $report_dir/cts_tree.latency_$corner.rpt
}

# Repair at both corners
repair_timing -setup -setup_margin 0 -max_utilization 70
repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS) -max_utilization 70 -max_buffer_percent $::env(HOLD_BUFFER_PERCENT)
detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
foreach corner {slow fast} {
  report_clock_skew -scenes $corner > $report_dir/cts.skew_$corner.rpt
  report_clock_latency -include_internal_latency -scenes $corner > $report_dir/cts.latency_$corner.rpt
}
report_stage cts
save_stage cts
