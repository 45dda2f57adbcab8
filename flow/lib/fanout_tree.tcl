# Buffer tree for a high-fanout data net, built by recursive bisection of its loads
#
# repair_design buffers such a net as a daisy chain along its Steiner tree, which on the
# scan enable of the tile took 13 levels and 520 ps. Here the loads are split in halves
# across the longer side of their box until each group has at most max_fanout loads, a
# buffer is placed at the centre of each group, and the buffers are grouped the same way
# until the root net drives few enough.

namespace eval fanout_tree {}

# Loads as {iterm x y}
proc fanout_tree::loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      lassign [[[$iterm getInst] getBBox] getCenter] x y
    }
    lappend loads [list $iterm $x $y]
  }
  return $loads
}

proc fanout_tree::bisect {loads max_fanout} {
  if {[llength $loads] <= $max_fanout} {
    return [list $loads]
  }
  set xs [lsort -integer -index 1 $loads]
  set ys [lsort -integer -index 2 $loads]
  set width [expr {[lindex $xs end 1] - [lindex $xs 0 1]}]
  set height [expr {[lindex $ys end 2] - [lindex $ys 0 2]}]
  set sorted [expr {$width >= $height ? $xs : $ys}]
  set half [expr {[llength $sorted] / 2}]
  return [concat [bisect [lrange $sorted 0 [expr {$half - 1}]] $max_fanout] \
    [bisect [lrange $sorted $half end] $max_fanout]]
}

# Takes out the buffers that repair put behind net, and returns how many
proc fanout_tree::remove_old_buffers {net} {
  set buffers {}
  set nets [list $net]
  while {[llength $nets]} {
    set next {}
    foreach branch $nets {
      foreach iterm [$branch getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [[$inst getMaster] getType] eq "CORE"
            && [string match BUF* [[$inst getMaster] getName]]} {
          lappend buffers [$inst getName]
          lappend next [[$inst findITerm Y] getNet]
        }
      }
    }
    set nets $next
  }
  # remove_buffers with no argument takes out every buffer, so an empty list stops here
  if {[llength $buffers]} {
    remove_buffers {*}$buffers
  }
  return [llength $buffers]
}

# Buffers every load of net behind a tree of buffer_name cells; returns the buffer count
proc fanout_tree::build {net buffer_name max_fanout prefix} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $buffer_name]
  if {$master eq "NULL"} {
    error "fanout_tree: no cell $buffer_name"
  }
  set loads [loads $net]
  set count 0
  while {[llength $loads] > $max_fanout} {
    set next {}
    foreach group [bisect $loads $max_fanout] {
      set x 0
      set y 0
      foreach load $group {
        set x [expr {$x + [lindex $load 1]}]
        set y [expr {$y + [lindex $load 2]}]
      }
      set x [expr {$x / [llength $group]}]
      set y [expr {$y / [llength $group]}]

      set name ${prefix}_$count
      set branch [odb::dbNet_create $block $name]
      set inst [odb::dbInst_create $block $master $name]
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      [$inst findITerm Y] connect $branch
      foreach load $group {
        set iterm [lindex $load 0]
        $iterm disconnect
        $iterm connect $branch
      }
      set input [$inst findITerm A]
      $input connect $net
      lappend next [list $input $x $y]
      incr count
    }
    set loads $next
  }
  return $count
}
