# fdu_tile clock tree

# The tree is built level by level here, not by clock_tree_synthesis. The builder put the
# clock gates on a tree of their own, moved each one beside its subtree's root buffer and
# then levelled the ungated registers with chains of delay buffers, which gave the tile
# 247 ps of insertion (runs/tile-clock-tree.rst). Here every register has the same cells
# from the pin (the root, the branches, a clock gate or a buffer in its place, and a leaf),
# each placed at the centre of what it drives.
source $::env(FLOW_LIB)/fanout_tree.tcl
set block [ord::get_db_block]
set db [ord::get_db]
set clock_net [[$block findBTerm clk] getNet]
lassign $::env(CTS_BUFFERS) branch_cell leaf_cell
array set level_count {}

# Loads split in halves across the longer side of their box, until a group has at most
# max_loads loads within max_span um, half-perimeter
proc clock_groups {loads max_loads max_span} {
  set xs [lsort -integer -index 1 $loads]
  set ys [lsort -integer -index 2 $loads]
  set width [expr {[lindex $xs end 1] - [lindex $xs 0 1]}]
  set height [expr {[lindex $ys end 2] - [lindex $ys 0 2]}]
  set span [expr {$max_span * [[ord::get_db_block] getDbUnitsPerMicron]}]
  if {[llength $loads] < 2 || ([llength $loads] <= $max_loads && $width + $height <= $span)} {
    return [list $loads]
  }
  set sorted [expr {$width >= $height ? $xs : $ys}]
  set half [expr {[llength $sorted] / 2}]
  return [concat [clock_groups [lrange $sorted 0 [expr {$half - 1}]] $max_loads $max_span] \
    [clock_groups [lrange $sorted $half end] $max_loads $max_span]]
}

# One level of buffers, each at the centre of its group; returns the buffers' inputs
# The new nets are marked as clock nets, or estimates give them the signal wires' resistance.
proc buffer_level {net loads max_loads max_span cell prefix} {
  global block db level_count
  set master [$db findMaster $cell]
  set inputs {}
  foreach group [clock_groups $loads $max_loads $max_span] {
    set x 0
    set y 0
    foreach load $group {
      incr x [lindex $load 1]
      incr y [lindex $load 2]
    }
    set x [expr {$x / [llength $group]}]
    set y [expr {$y / [llength $group]}]
    set index [incr level_count($prefix)]
    set branch [odb::dbNet_create $block ${prefix}_net_$index]
    $branch setSigType CLOCK
    set inst [odb::dbInst_create $block $master ${prefix}_$index]
    $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $inst setPlacementStatus PLACED
    [$inst findITerm Y] connect $branch
    foreach load $group {
      [lindex $load 0] disconnect
      [lindex $load 0] connect $branch
    }
    [$inst findITerm A] connect $net
    lappend inputs [list [$inst findITerm A] $x $y]
  }
  return $inputs
}

# Leaves behind each clock gate
# A leaf takes at most 20 registers within 40 um, half-perimeter. Leaves of 40 to 60 um
# reached up to 64 ps of clock slew at SS on global-route parasitics, and those under 40 um
# at most 34 ps.
set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gates $inst
  }
}
set gate_leaves {}
foreach gate $gates {
  set gated_net [[$gate findITerm GCLK] getNet]
  lappend gate_leaves [buffer_level $gated_net [fanout_tree::loads $gated_net] 20 40 $leaf_cell clock_leaf]
}

# Gates at the centre of their leaves, copied for every four leaves
# ICGx8DC drives four leaves within 60 um in about 20 ps at SS, where ICGx1 in RVT took 38 ps
# to drive a single buffer. An accumulator entry's 58 registers lie over about 40 x 60 um
# and take eight leaves, so each entry gate gets a copy.
set gate_master [$db findMaster ICGx8DC_ASAP7_75t_SL]
foreach gate $gates leaves $gate_leaves {
  set driver $gate
  foreach group [clock_groups $leaves 4 60] {
    if {$driver eq ""} {
      set name [$gate getName]_copy[incr level_count(copy)]
      set driver [odb::dbInst_create $block $gate_master $name]
      foreach pin {CLK ENA SE} {
        [$driver findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      set copy_net [odb::dbNet_create $block ${name}_net]
      $copy_net setSigType CLOCK
      [$driver findITerm GCLK] connect $copy_net
      foreach leaf $group {
        [lindex $leaf 0] disconnect
        [lindex $leaf 0] connect $copy_net
      }
    }
    set x 0
    set y 0
    foreach leaf $group {
      incr x [lindex $leaf 1]
      incr y [lindex $leaf 2]
    }
    $driver swapMaster $gate_master
    $driver setLocation [expr {$x / [llength $group] - [$gate_master getWidth] / 2}] \
      [expr {$y / [llength $group] - [$gate_master getHeight] / 2}]
    $driver setPlacementStatus PLACED
    set driver ""
  }
}

# Ungated registers, four leaves to a buffer in the place of a gate
set registers {}
foreach load [fanout_tree::loads $clock_net] {
  set master [[[lindex $load 0] getInst] getMaster]
  if {[$master isSequential] && ![string match ICG* [$master getName]]} {
    lappend registers $load
  }
}
if {[llength $registers]} {
  set leaves [buffer_level $clock_net $registers 20 40 $leaf_cell clock_leaf]
  buffer_level $clock_net $leaves 4 60 $leaf_cell clock_free
}

# Branches of up to six loads
# A gate's clock pin is 5.9 fF, so a branch of six gates carries up to about 40 fF.
set loads [fanout_tree::loads $clock_net]
set branches {}
while {[llength $loads] > 4} {
  set loads [buffer_level $clock_net $loads 6 1000 $branch_cell clock_branch]
  set branches $loads
}

# Root at the clock pin, first branches a fifth of the way out
# The port's driver in the SDC took 37 ps to reach a root at the centre of the tile. With
# the first branches at the centre of their loads, the root drove 26 fF of wire across the
# tile and reached the farthest with 99 ps of slew on global-route parasitics. Nearer the
# root, each long run has a driver of its own.
set root [[lindex [buffer_level $clock_net $loads [llength $loads] 1000 $branch_cell clock_root] 0 0] getInst]
set pin_box [lindex [[lindex [[$block findBTerm clk] getBPins] 0] getBoxes] 0]
set core [$block getCoreArea]
set root_width [[$root getMaster] getWidth]
set root_height [[$root getMaster] getHeight]
set root_x [expr {min(max([$pin_box xMin], [$core xMin]), [$core xMax] - $root_width)}]
set root_y [expr {min(max([$pin_box yMin], [$core yMin]), [$core yMax] - $root_height)}]
$root setLocation $root_x $root_y
foreach branch $branches {
  lassign [[[lindex $branch 0] getInst] getLocation] x y
  [[lindex $branch 0] getInst] setLocation [expr {$root_x + ($x - $root_x) / 5}] [expr {$root_y + ($y - $root_y) / 5}]
}
puts "cts: [array get level_count]"

detailed_placement
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_clock_nets

# Scan enable tree
# scan_en reaches every flop and clock gate, and its chain of repair buffers missed the
# flops' setup by 43 ps once the tree was in. It is rebuilt as a balanced tree behind
# the port buffer.
set port_net [[$block findBTerm scan_en] getNet]
set port_buffer [[lindex [$port_net getITerms] 0] getInst]
set scan_enable [[$port_buffer findITerm Y] getNet]
set removed [fanout_tree::remove_old_buffers $scan_enable]
set added [fanout_tree::build $scan_enable BUFx12f_ASAP7_75t_L 24 scan_en_tree]
puts "cts: scan enable tree of $added buffers in place of $removed"
detailed_placement
estimate_parasitics -placement
