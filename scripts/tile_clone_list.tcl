# Register copies of the tile and their fanout
# Run from the project root in openroad, as flow/flat.mk does (make clone-list):
#   ODB=build/flow_tile/final.odb CLONE_LIST=... VT_LIST=... openroad -exit scripts/tile_clone_list.tcl

proc stop {message} {
  puts "tile_clone_list: $message"
  exit 1
}

foreach name {ODB CLONE_LIST VT_LIST} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    stop "$name is not set"
  }
}
set odb $::env(ODB)
if {![file readable $odb]} {
  stop "missing $odb"
}

source flow/lib/platform.tcl
suppress_message STA 1111
suppress_message STA 1212
foreach lib [liberty_files SS] {
  read_liberty $lib
}
read_db $odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
source scripts/fanout.tcl

# Groups of copies: the loop's operand select, four copies a lane, and the lane's entry
# register with its copy for the accumulator's entry value select
set groups {
  {u_accumulator.pending_copy} {^u_accumulator\.pending_copy\\?\[(\d)\\?\]\.g_copy\\?\[(\d)\\?\]\.u_reg/q\\?\[(\d+)\\?\]}
  {g_lane.u_lane.addend_entry} {^g_lane\\?\[(\d)\\?\]\.u_lane\.addend_entry(_copy/q)?\\?\[(\d+)\\?\]\$}
}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isSequential]} {
    continue
  }
  set name [$inst getName]
  foreach {group pattern} $groups {
    if {[regexp $pattern $name -> lane copy bit]} {
      dict lappend copies($group) "$lane.$bit" $inst
    }
  }
}

set table [open $::env(CLONE_LIST) w]
puts $table "Register copies of fdu_tile and their fanout (scripts/tile_clone_list.tcl)"
puts $table "Database: $odb"
puts $table "Fanout counts sinks through buffers and inverters, scan pins aside. Unshared is the union of the"
puts $table "copies of one bit, which one register would drive. Spans are the sinks' bounding box in um.\n"
set format "%-30s %5s %6s %9s %9s %15s %15s"
puts $table [format $format register bits copies fanout unshared span_um unshared_span_um]
foreach {group pattern} $groups {
  if {![info exists copies($group)]} {
    stop "no register matches $pattern"
  }
  set copy_fanouts {}
  set unshared_fanouts {}
  set widths {}
  set heights {}
  set unshared_widths {}
  set unshared_heights {}
  set counts {}
  dict for {key found} $copies($group) {
    lappend counts [llength $found]
    set union {}
    foreach inst $found {
      set copy_sinks {}
      foreach iterm [output_iterms $inst] {
        lappend copy_sinks {*}[sinks $iterm]
      }
      lappend copy_fanouts [llength $copy_sinks]
      lassign [span $copy_sinks] width height
      lappend widths $width
      lappend heights $height
      lappend union {*}$copy_sinks
    }
    lappend unshared_fanouts [llength [lsort -unique -index 0 $union]]
    lassign [span $union] width height
    lappend unshared_widths $width
    lappend unshared_heights $height
  }
  if {[llength [lsort -unique $counts]] != 1 || [lindex $counts 0] < 2} {
    stop "$group has [lsort -unique $counts] copies per bit, expected one count of at least two"
  }
  puts $table [format $format $group [dict size $copies($group)] [lindex $counts 0] [range $copy_fanouts] \
    [range $unshared_fanouts] \
    [format "%.1f x %.1f" [tcl::mathfunc::max {*}$widths] [tcl::mathfunc::max {*}$heights]] \
    [format "%.1f x %.1f" [tcl::mathfunc::max {*}$unshared_widths] [tcl::mathfunc::max {*}$unshared_heights]]]
}
close $table
puts "tile_clone_list: [join [lmap {group pattern} $groups {format "%s %d bits" $group [dict size $copies($group)]}] ", "]"
