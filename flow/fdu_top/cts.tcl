# fdu_top clock tree, then setup and hold repair at both corners against the built tree
source [file join [file dirname [info script]] views.tcl]

load_top_stage placed
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Macro clock pins off the tree
# The builder puts the tiles, the SRAMs and the clock gates on one macro tree and levels
# the registers to it with delay buffers, which gave 575 to 831 ps of insertion. The tiles
# get a trunk of their own below, and the SRAMs hang on the register tree afterwards.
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

# Register tree, with the clock gates as its own sinks
clock_tree_synthesis -root_buf $::env(CTS_ROOT_BUFFER) -buf_list $::env(CTS_BUFFERS) -sink_clustering_enable
set clock_net [[$block findBTerm clk] getNet]

# Tile trunk
# From the band below the clock pin to a buffer at each quarter of the band, which feeds
# a buffer in each of its three columns. Each column buffer stands in the middle of the
# band and drives the clock pins of the column's two tiles.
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
set band_bottom [expr {($::env(CORE_MARGIN_UM) + [um [[[ord::get_db] findMaster $::env(TILE_MASTER)] getHeight]]) * $dbu}]
set band_middle [expr {[[$block getDieArea] yMax] / 2.0}]
set centre_x [expr {([dict get $column_x 0] + [dict get $column_x 5]) / 2.0}]
set trunk_net [add_clock_buffer clk_tile_trunk $::env(CTS_TRUNK_BUFFER) $centre_x [expr {$band_bottom + $dbu}] $clock_net]
foreach {side quarter} {west 1 east 4} {
  set side_net [add_clock_buffer clk_tile_$side $::env(CTS_TRUNK_BUFFER) [dict get $column_x $quarter] $band_middle \
    $trunk_net]
  foreach column [expr {$side eq "west" ? {0 1 2} : {3 4 5}}] {
    set column_net [add_clock_buffer clk_tile_column$column $::env(CTS_TRUNK_BUFFER) [dict get $column_x $column] \
      $band_middle $side_net]
    foreach iterm [dict get $columns $column] {
      $iterm connect $column_net
    }
  }
}
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# SRAMs on the nearest leaf of the register tree
proc register_leaves {clock_net} {
  set leaves {}
  set nets [list $clock_net]
  while {[llength $nets]} {
    set next {}
    foreach net $nets {
      set drives_register 0
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set master [[$iterm getInst] getMaster]
        if {[string match SDFH* [$master getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
          set drives_register 1
        } elseif {[regexp {^(BUF|CKINV|INV)} [$master getName]] && [[$iterm getMTerm] getName] eq "A"
                  && ![string match clk_tile_* [[$iterm getInst] getName]]} {
          set output [[[$iterm getInst] findITerm Y] getNet]
          if {$output ne "NULL"} {
            lappend next $output
          }
        }
      }
      if {$drives_register} {
        lappend leaves $net
      }
    }
    set nets $next
  }
  return $leaves
}

set leaves [register_leaves $clock_net]
foreach iterm $sram_clocks {
  lassign [$iterm getAvgXY] found x y
  set best ""
  set best_distance 1e18
  foreach net $leaves {
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        lassign [[$other getInst] getLocation] leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$distance < $best_distance} {
          set best $net
          set best_distance $distance
        }
      }
    }
  }
  if {$best eq ""} {
    error "cts: no register leaf for [[$iterm getInst] getName]"
  }
  $iterm connect $best
  puts [format "cts: %s clocked from %s, %.1f um away" [[$iterm getInst] getName] [$best getName] [um $best_distance]]
}
estimate_parasitics -placement

# Tiles balanced against the registers
# A tile's flops clock at its pin's arrival plus the insertion delay of its Liberty, taken
# midway between the earliest and the latest of its flops. Whichever side is early gets
# delay buffers at its root until the two means are within half a buffer, at the slow corner.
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

proc mean_arrival_ps {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property [get_pins $pin] arrival_max_rise]}]
  }
  return [expr {$sum / [llength $pins]}]
}

set insertion [tile_insertion_ps [lsearch -inline $::env(MACRO_LIBS_SLOW) *$::env(TILE_MASTER)*]]
set register_pins {}
foreach pin [all_registers -clock clk -clock_pins] {
  if {[regexp $::env(SCAN_FLOP_PATTERN) [get_property [get_cells -of_objects $pin] ref_name]]} {
    lappend register_pins [get_full_name $pin]
  }
}
set tile_pins {}
foreach iterm $tile_clocks {
  lappend tile_pins [[$iterm getInst] getName]/clk
}

proc tile_lead_ps {} {
  global register_pins tile_pins insertion
  set register_mean [mean_arrival_ps $register_pins]
  set tile_mean [expr {[mean_arrival_ps $tile_pins] + $insertion}]
  puts [format "cts: %d registers at %.1f ps, tile flops at %.1f ps (insertion %.1f)" \
    [llength $register_pins] $register_mean $tile_mean $insertion]
  return [expr {$register_mean - $tile_mean}]
}

set added 0
set lead [tile_lead_ps]
while {abs($lead) >= $::env(CTS_BALANCE_PS)} {
  if {$added >= 20} {
    error [format "cts: tiles and registers still %.1f ps apart after %d delay buffers" $lead $added]
  }
  if {$lead > 0} {
    set root [$block findInst clk_tile_trunk]
  } else {
    foreach iterm [$clock_net getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getInst] getName] ne "clk_tile_trunk"} {
        set root [$iterm getInst]
      }
    }
  }
  lassign [$root getLocation] x y
  set input [$root findITerm A]
  set input_net [$input getNet]
  $input disconnect
  $input connect [add_clock_buffer clk_delay_$added $::env(CTS_DELAY_BUFFER) $x $y $input_net]
  incr added
  estimate_parasitics -placement
  set last $lead
  set lead [tile_lead_ps]
  # A buffer longer than the gap turns it round, and the loop stops there.
  if {$lead * $last < 0} {
    break
  }
}
puts "cts: $added delay buffers to balance the tiles"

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
repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS) -max_utilization 70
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
