# Bump sites over the die, as {net x y} in um
# Columns stand half a pitch either side of the die centre and a pitch apart beyond, rows a
# half pitch apart from a quarter pitch off the centre. The rails alternate along every row
# and column, so each rail has a bump every pitch down a column and the diagonal ones between.
proc bump_sites {} {
  set die [[ord::get_db_block] getDieArea]
  set width [um [$die xMax]]
  set height [um [$die yMax]]
  set pitch $::env(BUMP_PITCH_UM)
  set half_pad [expr {$::env(BUMP_PAD_UM) / 2.0}]

  set columns {}
  for {set x [expr {$width / 2.0 - $pitch / 2.0}]} {$x - $half_pad >= 0} {set x [expr {$x - $pitch}]} {
    set columns [linsert $columns 0 $x]
  }
  for {set x [expr {$width / 2.0 + $pitch / 2.0}]} {$x + $half_pad <= $width} {set x [expr {$x + $pitch}]} {
    lappend columns $x
  }
  set rows {}
  for {set y [expr {$height / 2.0 - $pitch / 4.0}]} {$y - $half_pad >= 0} {set y [expr {$y - $pitch / 2.0}]} {
    set rows [linsert $rows 0 $y]
  }
  for {set y [expr {$height / 2.0 + $pitch / 4.0}]} {$y + $half_pad <= $height} {set y [expr {$y + $pitch / 2.0}]} {
    lappend rows $y
  }

  set sites {}
  set centre_column [expr {[llength $columns] / 2}]
  set centre_row [expr {[llength $rows] / 2}]
  for {set i 0} {$i < [llength $columns]} {incr i} {
    for {set j 0} {$j < [llength $rows]} {incr j} {
      set net [expr {($i - $centre_column + $j - $centre_row) % 2 == 0 ? "VDD" : "VSS"}]
      lappend sites [list $net [lindex $columns $i] [lindex $rows $j]]
    }
  }
  return $sites
}
