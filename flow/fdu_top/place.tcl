# fdu_top placement: global placement around the fixed macros, scan stitch, repair
source [file join [file dirname [info script]] views.tcl]

load_top_stage floorplan

# Column registers
# Each column's registers that feed the tiles stand in a region under their own column,
# at the middle of the band, so that the wire to both tiles is half the band. Left to the
# timing-driven placer, they sat up to 230 um towards the centre, which the broadcast
# stage can spare and the tile inputs cannot.
set block [ord::get_db_block]
set band_bottom [expr {$::env(CORE_MARGIN_UM) + [um [[[ord::get_db] findMaster $::env(TILE_MASTER)] getHeight]]}]
set band_top [expr {[um [[$block getDieArea] yMax]] - $band_bottom}]
set band_middle [expr {($band_bottom + $band_top) / 2.0}]
set half_height [expr {$::env(COLUMN_REGION_HEIGHT_UM) / 2.0}]
set dbu [$block getDbUnitsPerMicron]
foreach tile [lrange [tiles] 0 5] {
  regexp {(\d+)$} [$tile getName] -> column
  set column [scan $column %d]
  set box [$tile getBBox]
  set region [odb::dbRegion_create $block column$column]
  odb::dbBox_create $region [$box xMin] [expr {int(($band_middle - $half_height) * $dbu)}] \
    [$box xMax] [expr {int(($band_middle + $half_height) * $dbu)}]
  $region setRegionType INCLUSIVE
  set group [odb::dbGroup_create $region column$column]
  set members 0
  foreach inst [$block getInsts] {
    if {[regexp "^u_column$column\\.($::env(COLUMN_REGION_CELLS))" [$inst getName]]} {
      $group addInst $inst
      incr members
    }
  }
  puts [format "column %d: %d cells in %.1f-%.1f x %.1f-%.1f um" $column $members \
    [um [$box xMin]] [um [$box xMax]] [expr {$band_middle - $half_height}] [expr {$band_middle + $half_height}]]
}

# Scan chain ends
# Each head and tail register of a chain through the tiles is fixed in the nearest free site
# outside the tile's halo, below or above the pin that it serves, before global placement.
# Left to the placer, a register drawn toward the scan ports would leave its wire, and the
# hold buffers that the tile's scan_in arc calls for, between the register and the pin.
proc scan_end_pin {iterm} {
  set seen {}
  set iterms [list $iterm]
  while {[llength $iterms]} {
    set next {}
    foreach from $iterms {
      set net [$from getNet]
      if {$net eq "NULL" || [lsearch -exact $seen [$net getName]] >= 0} {
        continue
      }
      lappend seen [$net getName]
      foreach other [$net getITerms] {
        set inst [$other getInst]
        set master [[$inst getMaster] getName]
        if {$master eq $::env(TILE_MASTER)} {
          return $other
        }
        if {[regexp {^(BUF|INV|HB)} $master] && [$other getInst] ne [$from getInst]} {
          lappend next [$inst findITerm [expr {[$other isInputSignal] ? "Y" : "A"}]]
        }
      }
    }
    set iterms $next
  }
  error "scan: [[$iterm getInst] getName] reaches no tile pin"
}

proc free_site {master x y rows} {
  global taken
  set width [$master getWidth]
  foreach row $rows {
    set box [$row getBBox]
    set site [[$row getSite] getWidth]
    set row_x [expr {[$box xMin] + (($x - [$box xMin]) / $site) * $site}]
    for {set step 0} {$step < 200} {incr step} {
      foreach candidate [list [expr {$row_x + $step * $site}] [expr {$row_x - $step * $site}]] {
        if {$candidate < [$box xMin] || $candidate + $width > [$box xMax]} {
          continue
        }
        set free 1
        foreach other $taken {
          lassign $other x_min y_min x_max y_max
          if {$x_min < $candidate + $width && $x_max > $candidate && $y_min < [$box yMax] && $y_max > [$box yMin]} {
            set free 0
            break
          }
        }
        if {$free} {
          lappend taken [list $candidate [$box yMin] [expr {$candidate + $width}] [$box yMax]]
          return [list $candidate [$box yMin] [$row getOrient]]
        }
      }
    }
  }
  error "scan: no free site near [um $x] [um $y]"
}

set taken {}
foreach inst [$block getInsts] {
  if {[$inst isPlaced] && ![[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set halo [expr {int($::env(MACRO_HALO_UM) * $dbu)}]
set scan_ends 0
foreach inst [$block getInsts] {
  if {![regexp $::env(SCAN_PLAIN_FLOPS) [$inst getName]]} {
    continue
  }
  set pin [scan_end_pin [$inst findITerm [expr {[string match *head* [$inst getName]] ? "QN" : "D"}]]]
  lassign [$pin getAvgXY] found pin_x pin_y
  set tile_box [[$pin getInst] getBBox]
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMin] > $pin_x || [$box xMax] < $pin_x
        || ([$box yMax] > [$tile_box yMin] - $halo && [$box yMin] < [$tile_box yMax] + $halo)} {
      continue
    }
    lappend rows [list $row [expr {min(abs([$box yMin] - $pin_y), abs([$box yMax] - $pin_y))}]]
  }
  set rows [lmap entry [lrange [lsort -integer -index 1 $rows] 0 3] {lindex $entry 0}]
  lassign [free_site [$inst getMaster] $pin_x $pin_y $rows] x y orientation
  $inst setOrient $orientation
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  incr scan_ends
}
puts "scan: $scan_ends head and tail registers fixed at their tile pins"

# Global placement
# The band's logic fills a few percent of the core, so a high target density keeps each
# group of registers together instead of spreading it over the whole band.
global_placement -timing_driven -density $::env(PLACE_DENSITY) -pad_left 1 -pad_right 1

# Scan chains, stitched where the flops landed
source $::env(FLOW_LIB)/scan.tcl
source [file join [file dirname [info script]] scan_stitch.tcl]

# Port buffers
estimate_parasitics -placement
buffer_ports -inputs -outputs

# Scan enable
# The tiles' scan enables have the least of the period left and are the farthest loads.
# They hang on a trunk of their own: up the channel to the middle of the band, then a
# chain of buffers each way, one at each column, which drives the next column and the
# column's two tiles. Every scan flop and clock gate of the top hangs on a balanced tree
# instead, because repair buffers a net of 3,400 loads as one long chain. The timing-driven
# placer keeps the buffers of its own repair, so those come out first.
source $::env(FLOW_LIB)/fanout_tree.tcl
set port_net [[$block findBTerm scan_en] getNet]
fanout_tree::remove_old_buffers $port_net
set buffer_master [[ord::get_db] findMaster $::env(SCAN_ENABLE_BUFFER)]

proc add_enable_buffer {name x y input_net} {
  global block buffer_master
  set inst [odb::dbInst_create $block $buffer_master $name]
  set net [odb::dbNet_create $block $name]
  [$inst findITerm A] connect $input_net
  [$inst findITerm Y] connect $net
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
  return $net
}

set enable_net [odb::dbNet_create $block scan_en_buffered]
foreach iterm [$port_net getITerms] {
  $iterm disconnect
  $iterm connect $enable_net
}
lassign [[lindex [$port_net getBTerms] 0] getFirstPinLocation] found port_x port_y
set port_buffer [odb::dbInst_create $block $buffer_master scan_en_port]
[$port_buffer findITerm A] connect $port_net
[$port_buffer findITerm Y] connect $enable_net
$port_buffer setLocation $port_x [expr {$port_y + int(2 * $dbu)}]
$port_buffer setPlacementStatus PLACED

set tile_pins [dict create]
foreach iterm [$enable_net getITerms] {
  if {[[[$iterm getInst] getMaster] getName] eq $::env(TILE_MASTER)} {
    regexp {(\d+)$} [[$iterm getInst] getName] -> index
    dict lappend tile_pins [expr {[scan $index %d] % 6}] $iterm
  }
}
set middle_y [expr {$band_middle * $dbu}]
set trunk_net [add_enable_buffer scan_en_trunk $port_x $middle_y $enable_net]
foreach side {{3 4 5} {2 1 0}} {
  set previous $trunk_net
  foreach column $side {
    lassign [[lindex [dict get $tile_pins $column] 0] getAvgXY] found pin_x pin_y
    set previous [add_enable_buffer scan_en_column$column $pin_x $middle_y $previous]
    foreach iterm [dict get $tile_pins $column] {
      $iterm disconnect
      $iterm connect $previous
    }
  }
}
set trunk_input [[$block findInst scan_en_trunk] findITerm A]
$trunk_input disconnect
set added [fanout_tree::build $enable_net $::env(SCAN_ENABLE_TREE_BUFFER) 24 scan_en_tree]
$trunk_input connect $enable_net
puts "scan enable: 7 buffers to the tiles, a tree of $added buffers to the flops and clock gates"

# Electrical repair
repair_design
repair_tie_fanout -separation 2 [lindex [get_lib_pins */TIELO*/L] 0]
repair_tie_fanout -separation 2 [lindex [get_lib_pins */TIEHI*/H] 0]
detailed_placement

# Setup repair on the legal placement
# The margin stands for the tree: the clocks are ideal here, and the density address ports
# reach the density count and the start decision through about 420 ps of logic against
# their 470 ps, which a register early in the built tree and the 5% derates on its clock
# then miss (p-r13 at 30ddb5f: +6.1 ps here, -65.4 ps after the tree and its repair).
estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(PLACE_SETUP_MARGIN_PS) -max_utilization 70
detailed_placement
optimize_mirroring
check_placement -verbose

global_connect

estimate_parasitics -placement
report_stage place

# Utilization of the free core, macros and their halos aside
set block [ord::get_db_block]
set free_area [expr {[um [[$block getCoreArea] dx]] * [um [[$block getCoreArea] dy]]}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set halo [expr {2 * $::env(MACRO_HALO_UM)}]
    set free_area [expr {$free_area - ([um [$box getDX]] + $halo) * ([um [$box getDY]] + $halo)}]
  }
}
puts [format "Standard cells %.1f um2 in %.1f um2 of free core, %.1f%%" \
  [cell_area_um2] $free_area [expr {100.0 * [cell_area_um2] / $free_area}]]

save_stage placed

set slvt [slvt_percent]
if {$slvt > $::env(SLVT_MAX_PERCENT)} {
  error [format "SLVT cells are %.1f%%, over %s%%" $slvt $::env(SLVT_MAX_PERCENT)]
}
