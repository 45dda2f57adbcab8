# fdu_top clock tree, then setup and hold repair at both corners against the built tree
source [file join [file dirname [info script]] views.tcl]

load_top_stage placed
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc dbu {microns} {
  return [expr {round($microns * $::dbu)}]
}

# Each buffer is centred on the given point and left for detailed placement to legalize
proc add_clock_buffer {name master x y input_net} {
  global block
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input_net
  [$inst findITerm Y] connect $net
  $inst setLocation [expr {int($x - [[$inst getMaster] getWidth] / 2)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
  lappend ::trunk_nets $name
  return $net
}
set trunk_nets {}

# Clock pins off the port's net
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
set clock_net [[$block findBTerm clk] getNet]
set register_clocks {}
foreach iterm [$clock_net getITerms] {
  lappend register_clocks $iterm
  $iterm disconnect
}

# Root buffer beside the clock pin
# The port then drives one input and no wire. At the band bottom, 94 um up the channel, the
# root's output came 87 ps after the edge at SS; beside the pin it comes at 32 ps.
lassign [[lindex [$clock_net getBTerms] 0] getFirstPinLocation] found pin_x pin_y
set root_net [add_clock_buffer clk_root $::env(CTS_TRUNK_BUFFER) $pin_x [expr {$pin_y + [dbu 2]}] $clock_net]

# Spine
# Up the channel between the middle tiles to the band middle, then west and east in
# segments of CTS_SEGMENT_UM to a node over columns 1 and 4, which feeds the taps of its
# three columns. Every tap is then the sixth buffer from the port. Each side has its own
# driver at the middle.
set band_middle [expr {[[$block getDieArea] yMax] / 2}]
set column_x {}
foreach inst [lrange [tiles] 0 5] {
  lassign [[$inst findITerm clk] getAvgXY] found x y
  lappend column_x $x
}
set centre_x [expr {([lindex $column_x 0] + [lindex $column_x 5]) / 2}]
set lift_y [expr {min($band_middle - [dbu $::env(CTS_SEGMENT_UM)], $pin_y + [dbu $::env(CTS_SEGMENT_UM)])}]
set lift_net [add_clock_buffer clk_lift $::env(CTS_TRUNK_BUFFER) $pin_x $lift_y $root_net]
foreach {side column} {west 1 east 4} {
  set x [lindex $column_x $column]
  set centre_net($side) [add_clock_buffer clk_centre_$side $::env(CTS_TRUNK_BUFFER) $centre_x $band_middle $lift_net]
  set half_net($side) [add_clock_buffer clk_${side}_half $::env(CTS_TRUNK_BUFFER) [expr {($centre_x + $x) / 2}] \
    $band_middle $centre_net($side)]
}

# Column taps and tile drivers
# Each tap stands at the middle of the band under its tiles' clock pins and feeds a driver
# beside each pin, so that no tile clock pin hangs on a wire across the band. Each tap has a
# driver of its own at its side's node: one buffer there for all three left 130 ps of slew
# at the outer taps. The inner tap's driver stands half a column pitch down the band, so
# that its wires are as long as an outer tap's: beside its tap, it clocked the column 50 ps
# early.
for {set column 0} {$column < 6} {incr column} {
  set side [expr {$column < 3 ? "west" : "east"}]
  set x [lindex $column_x [expr {$column < 3 ? 1 : 4}]]
  set y $band_middle
  if {$column == 1 || $column == 4} {
    set y [expr {$band_middle - abs([lindex $column_x 1] - [lindex $column_x 0]) / 2}]
  }
  set side_net($column) [add_clock_buffer clk_${side}_$column $::env(CTS_TRUNK_BUFFER) $x $y $half_net($side)]
  set tap_net($column) [add_clock_buffer clk_column$column $::env(CTS_TRUNK_BUFFER) [lindex $column_x $column] \
    $band_middle $side_net($column)]
}
set driver_height [[[ord::get_db] findMaster $::env(CTS_TILE_BUFFER)] getHeight]
foreach iterm $tile_clocks {
  set tile [$iterm getInst]
  regexp {(\d+)$} [$tile getName] -> index
  set column [expr {[scan $index %d] % 6}]
  lassign [$iterm getAvgXY] found x y
  set box [$tile getBBox]
  if {$y > $band_middle} {
    set side north
    set y [expr {[$box yMin] - [dbu $::env(CTS_TILE_DRIVER_GAP_UM)] - $driver_height}]
  } else {
    set side south
    set y [expr {[$box yMax] + [dbu $::env(CTS_TILE_DRIVER_GAP_UM)]}]
  }
  set driver_net($column,$side) [add_clock_buffer clk_[$tile getName] $::env(CTS_TILE_BUFFER) $x $y $tap_net($column)]
  $iterm connect $driver_net($column,$side)
}

# Register roots
# The registers that feed a column's tiles make one root, and the others one root for each
# column by position. A slice without a clock gate joins its column's root, where the builder
# levels it to the column's gate; alone, six registers came 150 ps early.
set bounds {}
for {set column 0} {$column < 5} {incr column} {
  lappend bounds [expr {([lindex $column_x $column] + [lindex $column_x [expr {$column + 1}]]) / 2}]
}
foreach iterm $register_clocks {
  set inst [$iterm getInst]
  lassign [$iterm getAvgXY] found x y
  if {[regexp {^u_column(\d)\.} [$inst getName] -> column] && [regexp $::env(COLUMN_REGION_CELLS) [$inst getName]]} {
    lappend members(column${column}_registers) $iterm
    continue
  }
  set column 0
  foreach bound $bounds {
    if {$x > $bound} {
      incr column
    }
  }
  lappend members(slice${column}_registers) $iterm
}
foreach key [array names members slice*] {
  if {![llength [lsearch -all -inline [lmap iterm $members($key) {[[$iterm getInst] getMaster] getName}] ICG*]]} {
    regexp {(\d)_} $key -> column
    lappend members(column${column}_registers) {*}$members($key)
    unset members($key)
  }
}
set roots {}
foreach key [lsort [array names members]] {
  set sum_x 0
  set sum_y 0
  foreach iterm $members($key) {
    lassign [$iterm getAvgXY] found x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  regexp {(\d)_} $key -> column
  set count [llength $members($key)]
  set net [add_clock_buffer clk_$key $::env(CTS_TRUNK_BUFFER) [expr {$sum_x / $count}] [expr {$sum_y / $count}] \
    $tap_net($column)]
  foreach iterm $members($key) {
    $iterm connect $net
  }
  lappend roots clk_$key
}
set trunk_nets [lmap net $trunk_nets {if {$net in $roots} continue; set net}]

# SRAM drivers
# Each SRAM takes a buffer outside its halo beside its clock pin, fed from a buffer beside
# its column's tap. That clocks it about 95 ps before the registers at FF: the write data
# and address then meet the SRAM's 50 ps hold without buffers, and the read data still holds
# by 89 ps. Hung on the tap itself, the wires to two SRAMs made column 3's tiles 40 ps late.
foreach iterm $sram_clocks {
  set sram [$iterm getInst]
  lassign [$iterm getAvgXY] found x y
  set box [$sram getBBox]
  set gap [dbu [expr {$::env(MACRO_HALO_UM) + 1.0}]]
  set x [expr {abs($x - [$box xMin]) < abs($x - [$box xMax]) ? [$box xMin] - $gap : [$box xMax] + $gap}]
  set column 0
  foreach bound $bounds {
    if {$x > $bound} {
      incr column
    }
  }
  if {![info exists sram_tap_net($column)]} {
    set sram_tap_net($column) [add_clock_buffer clk_column${column}_srams $::env(CTS_SRAM_BUFFER) \
      [lindex $column_x $column] [expr {$band_middle - [dbu 1.08]}] $tap_net($column)]
  }
  $iterm connect [add_clock_buffer clk_[regsub -all {\W} [$sram getName] _] $::env(CTS_SRAM_BUFFER) $x $y \
    $sram_tap_net($column)]
}

# Trees below the roots
# The builder finds its roots from the clocks, so each root is a clock of its own while it
# runs, and the hand-built nets above are skipped, or it would buffer them again.
set_cts_config -skip_nets [concat clk $trunk_nets]
foreach root $roots {
  create_clock -name $root -period $::env(CLOCK_PERIOD_PS) [get_pins $root/Y]
}
clock_tree_synthesis -root_buf $::env(CTS_TRUNK_BUFFER) -buf_list $::env(CTS_BUFFERS) -sink_clustering_enable \
  -macro_clustering_size $::env(CTS_GATE_CLUSTER_SIZE) -macro_clustering_max_diameter $::env(CTS_GATE_CLUSTER_UM)
foreach root $roots {
  delete_clock [get_clocks $root]
}

# Legal places before any measure
# The builder stacks a gate and the first buffers below it on one point. Legalized in the
# crowded column rows, a gate's first buffer went 15 um away and its registers 40 ps later,
# so the feeds and leaves below are chosen on legal places.
detailed_placement
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Registers below a net, through buffers and clock gates
proc registers_below {net} {
  set pins {}
  set nets [list $net]
  while {[llength $nets]} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set output [$inst findITerm [expr {[string match ICG* $master] ? "GCLK" : "Y"}]]
        if {[regexp $::env(CTS_REGISTER_PATTERN) $master]} {
          lappend pins [$inst getName]/[[$iterm getMTerm] getName]
        } elseif {[regexp {^(BUF|ICG)} $master] && $output ne "NULL"} {
          lappend next [$output getNet]
        }
      }
    }
    set nets [lsearch -all -inline -not $next NULL]
  }
  return $pins
}

proc mean_arrival_ps {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property [get_pins $pin] arrival_max_rise]}]
  }
  return [expr {$sum / [llength $pins]}]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc driver_arrival_ps {net} {
  set driver [driver_of $net]
  return [get_property [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]] arrival_max_rise]
}

# Leaf repair
# The builder leaves some clock pins far from the buffer that drives them: a ring register
# hung 141 um from its leaf and ended with 131 ps of clock slew at TT, and the builder moves
# clock gates towards their registers after it has wired them. Each register or gate further
# than CTS_LEAF_UM from its driver moves to the nearest leaf of the same root or gate that
# drives the same kind of pin within that reach, or takes a buffer of its own beside it on
# its leaf's input. Registers are every flop of CTS_REGISTER_PATTERN, plain ones too: taken
# as scan flops alone, the leaf repair of p-r10 passed over the scan head and tail registers
# beside the tile pins, which hung up to 94 um from their leaves and read 72.8 ps of clock
# slew at TT in sign-off.
proc domain_of {net} {
  while 1 {
    set driver [driver_of $net]
    if {$driver eq ""} {
      return [$net getName]
    }
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]] || [$inst getName] in $::roots} {
      return [$net getName]
    }
    set net [[$inst findITerm A] getNet]
  }
}

proc clock_pin_kind {iterm} {
  if {![$iterm isInputSignal]} {
    return ""
  }
  set master [[[$iterm getInst] getMaster] getName]
  if {[regexp $::env(CTS_REGISTER_PATTERN) $master]} {
    return register
  }
  if {[string match ICG* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
    return gate
  }
  return ""
}

set leaves {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [$net getName] in $trunk_nets} {
    continue
  }
  set driver [driver_of $net]
  if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  set kinds [lsort -unique [lmap iterm [$net getITerms] {clock_pin_kind $iterm}]]
  foreach kind {register gate} {
    if {$kind in $kinds} {
      lappend leaves [list $net [domain_of $net] $driver $kind]
    }
  }
}
set reach [dbu $::env(CTS_LEAF_UM)]
set moved 0
set added 0
foreach leaf $leaves {
  lassign $leaf net domain driver kind
  lassign [$driver getAvgXY] found driver_x driver_y
  foreach iterm [$net getITerms] {
    if {[clock_pin_kind $iterm] ne $kind} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    set plain [regexp $::env(SCAN_PLAIN_FLOPS) [[$iterm getInst] getName]]
    if {abs($x - $driver_x) + abs($y - $driver_y) <= ($plain ? [dbu $::env(CTS_PLAIN_LEAF_UM)] : $reach)} {
      continue
    }
    set best ""
    set best_distance $reach
    foreach other $leaves {
      lassign $other other_net other_domain other_driver other_kind
      if {$other_domain ne $domain || $other_kind ne $kind || $other_net eq $net} {
        continue
      }
      lassign [$other_driver getAvgXY] found other_x other_y
      set distance [expr {abs($x - $other_x) + abs($y - $other_y)}]
      if {$distance <= $best_distance} {
        set best $other_net
        set best_distance $distance
      }
    }
    $iterm disconnect
    if {$best ne ""} {
      $iterm connect $best
      incr moved
    } elseif {$plain} {
      dict lappend far_plain [$net getName] $iterm
    } else {
      set parent [[[$driver getInst] findITerm A] getNet]
      if {[[$driver getInst] getName] in $roots} {
        set parent $net
      }
      $iterm connect [add_clock_buffer clk_leaf_$added $::env(CTS_LEAF_BUFFER) $x $y $parent]
      incr added
    }
  }
}
puts "cts: $moved clock pins moved to a nearer leaf, $added given a leaf buffer of their own"

# The scan head and tail registers meet the scan ports, so they count in the port register
# skew and in the scan output budgets, and they move only beyond CTS_PLAIN_LEAF_UM: on p-r10
# those 28 to 74 um from their leaves read at most 60 ps of clock slew at TT in sign-off,
# and p-r11, which gave every head beyond 35 um a buffer, clocked the heads of slice 2 up to
# 66 ps after the registers' mean once routed. A buffer of their own on the leaf's input each
# clocked them up to 48 ps later than their leaf, and one buffer for them all below the leaf
# 20 to 31 ps later (trials on p-r10's placement). The far ones of a leaf take one buffer at
# their centroid, on the leaf's input like the leaf itself.
set grouped 0
foreach {name iterms} [expr {[info exists far_plain] ? $far_plain : {}}] {
  set leaf_driver [[driver_of [$block findNet $name]] getInst]
  set parent [[$leaf_driver findITerm A] getNet]
  if {[$leaf_driver getName] in $roots} {
    set parent [$block findNet $name]
  }
  set sum_x 0
  set sum_y 0
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set count [llength $iterms]
  set net [add_clock_buffer clk_plain_$grouped $::env(CTS_LEAF_BUFFER) [expr {$sum_x / $count}] \
    [expr {$sum_y / $count}] $parent]
  foreach iterm $iterms {
    $iterm connect $net
  }
  incr grouped
}
puts "cts: $grouped leaf buffers for the far scan head and tail registers of a leaf"
detailed_placement
estimate_parasitics -placement

# Feeds by arrival
# The tiles' flops set the target: their clock pins are as early as the spine allows, and
# the tile's Liberty adds its insertion delay. Each root moves to the node whose arrival
# brings its registers nearest the target, the depth of its tree being nearly independent of
# its feed. A column's registers take their own tap or one of its tile drivers, so that they
# share the path to their tiles that far. Other roots take any node of the spine within
# CTS_FEED_UM.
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
set insertion [tile_insertion_ps [lsearch -inline $::env(MACRO_LIBS_SLOW) *$::env(TILE_MASTER)*]]
set tile_pins [lmap iterm $tile_clocks {string cat [[$iterm getInst] getName] /clk}]
set target [expr {[mean_arrival_ps $tile_pins] + $insertion}]
set feeds [list $lift_net]
foreach nodes {centre_net half_net side_net tap_net driver_net} {
  foreach key [array names $nodes] {
    lappend feeds [set ${nodes}($key)]
  }
}
foreach root $roots {
  set input [[$block findInst $root] findITerm A]
  lassign [[[$block findInst $root] findITerm Y] getAvgXY] found root_x root_y
  set pins [registers_below [[[$block findInst $root] findITerm Y] getNet]]
  set depth [expr {[mean_arrival_ps $pins] - [get_property [get_pins $root/A] arrival_max_rise]}]
  set best ""
  set candidates $feeds
  if {[regexp {^clk_column(\d)_registers$} $root -> column]} {
    set candidates [list $tap_net($column) $driver_net($column,north) $driver_net($column,south)]
  }
  foreach net $candidates {
    lassign [[driver_of $net] getAvgXY] found x y
    if {$candidates eq $feeds && abs($x - $root_x) + abs($y - $root_y) > [dbu $::env(CTS_FEED_UM)]} {
      continue
    }
    set gap [expr {abs([driver_arrival_ps $net] + $depth - $target)}]
    if {$best eq "" || $gap < $best_gap} {
      set best $net
      set best_gap $gap
    }
  }
  $input disconnect
  $input connect $best
  dict set root_registers $root $pins
  puts [format "cts: %s, %d registers %.1f ps below its input, fed from %s" $root [llength $pins] $depth [$best getName]]
}
estimate_parasitics -placement

# Subtree balance
# The builder levels the subtrees below a root only coarsely: the register tree of a root
# and the trees behind its clock gates can land far apart. In the first tree of p-r13,
# slice 3's gates ranged from 474 ps (drain output entries) to 568 ps (ring stage 2) on
# placement parasitics, and the tree stage took 4,352 hold buffers. In the second, slice 3's
# ungated registers came at 413 ps against the registers' mean of 507 ps, and the density
# address ports missed setup into them by 65 ps after the repair, as the feed nearest the
# target left the whole root 55 ps early. Each subtree head, the root itself, a clock gate
# or the buffer of a root's register tree, whose registers lie more than
# CTS_GATE_BALANCE_PS from the tile flops' arrival (the feeds' target above), moves up its
# root's tree to the net whose arrival brings it nearest, among drivers within
# CTS_GATE_MOVE_UM, if it is late (the feeds above place the roots), and takes delay buffers on its clock input, one at a
# time while the gap shrinks, if it is early. A move that leaves the gap wider is undone.
proc heads_below {root} {
  set block [ord::get_db_block]
  set heads [list [$block findInst $root]]
  set register_net [$block findNet ${root}_regs]
  if {$register_net ne "NULL" && [driver_of $register_net] ne ""} {
    lappend heads [[driver_of $register_net] getInst]
  }
  set nets [list [[[$block findInst $root] findITerm Y] getNet]]
  while {[llength $nets]} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
          lappend heads $inst
        } elseif {[string match BUF* $master] && [[$inst findITerm Y] getNet] ne "NULL"} {
          lappend next [[$inst findITerm Y] getNet]
        }
      }
    }
    set nets $next
  }
  return $heads
}

proc head_pins {head} {
  if {[string match ICG* [[$head getMaster] getName]]} {
    return [list [$head findITerm CLK] [[$head findITerm GCLK] getNet]]
  }
  return [list [$head findITerm A] [[$head findITerm Y] getNet]]
}

proc head_gap_ps {head target {estimate 1}} {
  if {$estimate} {
    estimate_parasitics -placement
  }
  return [expr {[mean_arrival_ps [registers_below [lindex [head_pins $head] 1]]] - $target}]
}

set balance_ps $::env(CTS_GATE_BALANCE_PS)
set delays 0
set lifted 0
foreach root $roots {
  set root_net [[[$block findInst $root] findITerm Y] getNet]
  foreach head [heads_below $root] {
    lassign [head_pins $head] clock_iterm head_net
    if {![llength [registers_below $head_net]]} {
      continue
    }
    set gap [head_gap_ps $head $target 0]
    if {$gap > $balance_ps && [$head getName] ne $root} {
      lassign [$clock_iterm getAvgXY] found x y
      set net [$clock_iterm getNet]
      set own_arrival [driver_arrival_ps $net]
      set best ""
      set best_gap [expr {abs($gap)}]
      while {$net ne $root_net} {
        set net [[[[driver_of $net] getInst] findITerm A] getNet]
        lassign [[driver_of $net] getAvgXY] found driver_x driver_y
        if {abs($x - $driver_x) + abs($y - $driver_y) > [dbu $::env(CTS_GATE_MOVE_UM)]} {
          continue
        }
        set estimate [expr {abs($gap - ($own_arrival - [driver_arrival_ps $net]))}]
        if {$estimate < $best_gap} {
          set best $net
          set best_gap $estimate
        }
      }
      if {$best ne ""} {
        set old_net [$clock_iterm getNet]
        $clock_iterm disconnect
        $clock_iterm connect $best
        set new_gap [head_gap_ps $head $target]
        if {abs($new_gap) < abs($gap)} {
          puts [format "cts: %s %.1f ps late in %s, moved to %s, now %+.1f ps" [$head getName] $gap $root [$best getName] $new_gap]
          incr lifted
        } else {
          $clock_iterm disconnect
          $clock_iterm connect $old_net
        }
      }
    } elseif {$gap < -$balance_ps} {
      lassign [$clock_iterm getAvgXY] found x y
      set start_gap $gap
      while {$gap < -$balance_ps / 2.0} {
        set old_net [$clock_iterm getNet]
        $clock_iterm disconnect
        $clock_iterm connect [add_clock_buffer clk_gate_delay_$delays $::env(CTS_GATE_DELAY_BUFFER) $x $y $old_net]
        set new_gap [head_gap_ps $head $target]
        if {abs($new_gap) >= abs($gap)} {
          set buffer [$block findInst clk_gate_delay_$delays]
          set buffer_net [[$buffer findITerm Y] getNet]
          $clock_iterm disconnect
          $clock_iterm connect $old_net
          odb::dbInst_destroy $buffer
          odb::dbNet_destroy $buffer_net
          break
        }
        set gap $new_gap
        incr delays
      }
      puts [format "cts: %s %.1f ps early in %s, now %+.1f ps" [$head getName] $start_gap $root $gap]
    }
  }
}
puts "cts: $lifted late subtrees moved up their tree, $delays delay buffers on early ones"
detailed_placement
estimate_parasitics -placement

# Late scan head and tail registers
# A head or tail register whose clock comes more than CTS_PLAIN_LATE_PS after the mean of
# them all moves to the register leaf within CTS_PLAIN_MOVE_UM, of any root, whose registers'
# mean arrival is nearest that mean, among the leaves of the roots (a leaf behind a clock
# gate would gate the register) that carry no head or tail register yet. On p-r10,
# scan_head_q[16] hung on a leaf 30 ps later than its neighbours' and set the port register
# skew (51.2 ps at SS, against 50 ps). On p-r11, with a threshold of 20 ps, two heads moved
# onto slice 2's leaf of three other heads, whose wire then clocked all five 66 ps after the
# registers' mean once routed, while heads 16 to 18, moved up to 75 um onto leaves of their
# own, came 37 to 43 ps after it. Within 40 um, every leaf near them carried a head.
set plain_pins {}
foreach inst [$block getInsts] {
  if {[regexp $::env(SCAN_PLAIN_FLOPS) [$inst getName]]} {
    lappend plain_pins [$inst getName]/CLK
  }
}
set plain_mean [mean_arrival_ps $plain_pins]
set register_leaves {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [$net getName] in $trunk_nets} {
    continue
  }
  set driver [driver_of $net]
  if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]] || [domain_of $net] ni $roots} {
    continue
  }
  set pins {}
  foreach iterm [$net getITerms] {
    if {[clock_pin_kind $iterm] eq "register"} {
      lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
  }
  set carries_plain 0
  foreach pin $pins {
    if {[regexp $::env(SCAN_PLAIN_FLOPS) $pin]} {
      set carries_plain 1
    }
  }
  if {[llength $pins] && !$carries_plain} {
    lassign [$driver getAvgXY] found x y
    lappend register_leaves [list $net $x $y [mean_arrival_ps $pins]]
  }
}
set relinked 0
foreach pin $plain_pins {
  set arrival [get_property [get_pins $pin] arrival_max_rise]
  if {$arrival - $plain_mean <= $::env(CTS_PLAIN_LATE_PS)} {
    continue
  }
  set iterm [[$block findInst [file dirname $pin]] findITerm CLK]
  lassign [$iterm getAvgXY] found x y
  set best ""
  set best_gap [expr {$arrival - $plain_mean - 10}]
  foreach leaf $register_leaves {
    lassign $leaf net leaf_x leaf_y leaf_arrival
    if {abs($x - $leaf_x) + abs($y - $leaf_y) > [dbu $::env(CTS_PLAIN_MOVE_UM)] || $net eq [$iterm getNet]} {
      continue
    }
    if {abs($leaf_arrival - $plain_mean) < $best_gap} {
      set best $net
      set best_gap [expr {abs($leaf_arrival - $plain_mean)}]
      set best_arrival $leaf_arrival
    }
  }
  if {$best ne ""} {
    puts [format "cts: %s at %.1f ps, %.1f ps after the mean of the head and tail registers, moved to %s at %.1f ps" \
      $pin $arrival [expr {$arrival - $plain_mean}] [$best getName] $best_arrival]
    $iterm disconnect
    $iterm connect $best
    incr relinked
  }
}
puts [format "cts: %d late scan head and tail registers moved to an earlier leaf (mean %.1f ps)" $relinked $plain_mean]
estimate_parasitics -placement

# Figures of the tree
set register_pins [concat {*}[dict values $root_registers]]
puts [format "cts: registers at %.1f ps, tile flops at %.1f ps (pins %.1f ps and %.1f ps of insertion)" \
  [mean_arrival_ps $register_pins] [expr {[mean_arrival_ps $tile_pins] + $insertion}] [mean_arrival_ps $tile_pins] \
  $insertion]
for {set column 0} {$column < 6} {incr column} {
  puts [format "cts: column %d, its registers at %.1f ps, its tiles' flops at %.1f ps" $column \
    [mean_arrival_ps [dict get $root_registers clk_column${column}_registers]] \
    [expr {[mean_arrival_ps [lmap tile [list $column [expr {$column + 6}]] {format u_tile_%02d/clk $tile}]] + $insertion}]]
}

# Scan chains restitched along the tree
# scan_restitch.tcl relinks the chains once the leaves are known. It comes before the port
# budgets and the repair below, which time the new links.
set restitch [file join [file dirname [info script]] scan_restitch.tcl]
if {[file exists $restitch]} {
  source $restitch
}

# Port budgets follow the tree's mean arrival, so the SDC is read again now that it exists.
# The repair below times the outputs CTS_OUTPUT_MARGIN_PS inside their budgets (flow.sdc),
# and the stage's figures with them.
set ::clock_tree_built 1
set ::output_setup_margin_ps $::env(CTS_OUTPUT_MARGIN_PS)
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_stage cts_tree
foreach corner {slow fast} {
  report_clock_latency -include_internal_latency -scenes $corner > $report_dir/cts_tree.latency_$corner.rpt
}

# Input ports into early registers
# The density address ports reach the density count and the start decision through about
# 420 ps of logic, and the repair left them 42 ps short on p-r13's tree: the budget counts
# from the registers' mean, and these registers sit in slice 3's tree, whose early side
# captures about 70 ps before that mean at SS. Each register that an input port misses
# takes delay buffers on its clock pin, as many as its own outputs' setup slack allows with
# CTS_SKEW_KEEP_PS left, up to CTS_SKEW_BUFFERS, and never past CTS_SKEW_PORT_PS after the
# registers' mean, as sign-off holds every register on a port path within 50 ps of it
# (four buffers put one 103.6 ps after the mean at SS in a trial).
set skew_step_ps 18.0
set skew_limit_ps [expr {[mean_arrival_ps [concat {*}[dict values $root_registers]]] + $::env(CTS_SKEW_PORT_PS)}]
set missed {}
foreach path_end [find_timing_paths -path_delay max -group_path_count 2000 -endpoint_path_count 1 -slack_max 0] {
  set start [get_full_name [get_property $path_end startpoint]]
  if {[llength [get_ports -quiet $start]]} {
    lappend missed [list [[sta::sta_to_db_pin [$path_end pin]] getInst] $start [expr {-[$path_end slack] * 1e12}]]
  }
}
set skewed 0
foreach entry $missed {
  lassign $entry inst start miss
  set clock_iterm [$inst findITerm CLK]
  if {$clock_iterm eq "NULL" || ![regexp $::env(CTS_REGISTER_PATTERN) [[$inst getMaster] getName]]} {
    continue
  }
  set out_slack 1e9
  foreach output [$inst getITerms] {
    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
      set out_slack [expr {min($out_slack, [get_property [get_pins [$inst getName]/[[$output getMTerm] getName]] slack_max])}]
    }
  }
  set room [expr {$skew_limit_ps - [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]}]
  set count [expr {min($::env(CTS_SKEW_BUFFERS), int(ceil(($miss + 5.0) / $skew_step_ps)), \
    int(floor(($out_slack - $::env(CTS_SKEW_KEEP_PS)) / $skew_step_ps)), int(floor($room / $skew_step_ps)))}]
  if {$count < 1} {
    continue
  }
  lassign [$clock_iterm getAvgXY] found x y
  set net [$clock_iterm getNet]
  for {set index 0} {$index < $count} {incr index} {
    set net [add_clock_buffer clk_skew_${skewed}_$index $::env(CTS_GATE_DELAY_BUFFER) $x $y $net]
  }
  $clock_iterm disconnect
  $clock_iterm connect $net
  puts [format "cts: %s missed by %.1f ps from %s, %d delay buffers on its clock (outputs %.1f ps)" \
    [$inst getName] $miss $start $count $out_slack]
  incr skewed
}
puts "cts: $skewed registers of input ports clocked later"
estimate_parasitics -placement

# Repair at both corners
# The routed top has no ECO (FINAL_SOURCE in config.mk), so slew and setup are repaired here
# with margins over the placement estimate. Without them p-r8 routed with 141 slew pins over
# the limit at SS and read -26.1 ps of setup, against -33.9 ps at global route.
repair_design -slew_margin $::env(CTS_SLEW_MARGIN_PCT)
repair_timing -setup -setup_margin $::env(CTS_SETUP_MARGIN_PS) -max_utilization 70
repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS) -max_utilization 70 -max_buffer_percent $::env(HOLD_BUFFER_PERCENT)
detailed_placement
check_placement -verbose
global_connect

# The stage's figures keep the output margin. The SDC is not read a third time: its port
# budgets take the register nearest the mean arrival as their reference, which the repair
# has moved, and a second reference on a port is added to the first (a trial read -420.5 ps).
estimate_parasitics -placement
foreach corner {slow fast} {
  report_clock_skew -scenes $corner > $report_dir/cts.skew_$corner.rpt
  report_clock_latency -include_internal_latency -scenes $corner > $report_dir/cts.latency_$corner.rpt
}
report_stage cts
save_stage cts
