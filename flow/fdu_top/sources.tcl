# Bump feed areas for sign-off: points on the M9 straps of each rail under every bump pad,
# written into the [power] table of the top's sign-off configuration
source [file join [file dirname [info script]] views.tcl]
source [file join [file dirname [info script]] bumps.tcl]

read_db $stage_dir/floorplan.odb
set block [ord::get_db_block]
set half_pad [expr {$::env(BUMP_PAD_UM) / 2.0}]
set step $::env(SOURCE_STEP_UM)

proc strap_centres {net_name low high} {
  set centres {}
  foreach swire [[[ord::get_db_block] findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} {
        continue
      }
      set x [expr {([um [$box xMin]] + [um [$box xMax]]) / 2.0}]
      if {$x > $low && $x < $high} {
        lappend centres $x
      }
    }
  }
  return [lsort -real -unique $centres]
}

set lines [dict create VDD {} VSS {}]
foreach site [bump_sites] {
  lassign $site net x y
  set points {}
  foreach strap [strap_centres $net [expr {$x - $half_pad}] [expr {$x + $half_pad}]] {
    for {set dy [expr {-$half_pad + $step / 2.0}]} {$dy < $half_pad} {set dy [expr {$dy + $step}]} {
      lappend points [format {["M9", %.3f, %.3f]} $strap [expr {$y + $dy}]]
    }
  }
  if {![llength $points]} {
    error [format "no %s strap under the bump at %.3f %.3f" $net $x $y]
  }
  dict lappend lines $net "  [join $points {, }],"
}

# Replace the block between the markers
set config $::env(SIGNOFF_CONFIG)
set channel [open $config r]
set text [read $channel]
close $channel
set begin "# power.sources: written by flow/fdu_top/sources.tcl"
set end "# end of power.sources"
set first [string first $begin $text]
set last [string first $end $text]
if {$first < 0 || $last < 0} {
  error "$config has no power.sources markers"
}
set block_text "$begin from the floorplan's M9 straps under each bump\n"
foreach net {VDD VSS} {
  append block_text "sources.$net = \[\n[join [dict get $lines $net] \n]\n\]\n"
}
set text "[string range $text 0 $first-1]$block_text[string range $text $last end]"
set channel [open $config w]
puts -nonewline $channel $text
close $channel
puts "[llength [bump_sites]] bumps written to $config"
