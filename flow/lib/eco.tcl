# ECO body shared by the levels: setup and hold repair on the routed database, timed on
# extracted parasitics, the changed nets rerouted. The level's own eco.tcl loads the
# routed database and sources this file.
extract_and_annotate $stage_dir/eco_start.spef
report_stage eco_start

# Where every signal net's pins are, so that the nets that repair touches can be rerouted
proc pin_places {} {
  set places {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      lassign [[$iterm getInst] getLocation] x y
      lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] $x $y [[$iterm getInst] getOrient]"
    }
    dict set places [$net getName] [lsort $pins]
  }
  return $places
}

set before [pin_places]
# Clock pins whose slew is over ECO_CLOCK_SLEW_PS at SS on the flow's extraction. Sign-off
# holds clock pins to 60 ps at every corner; its extraction read up to 1.5 ps more than this.
proc slow_clock_drivers {limit_ps} {
  set drivers {}
  foreach pin [get_pins */CLK] {
    if {[get_property $pin slew_max_rise] > $limit_ps} {
      set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
      if {[llength $driver]} {
        set cell [get_cells -of_objects $driver]
        dict set drivers [get_full_name $cell] $cell
      }
    }
  }
  return [dict values $drivers]
}

# One step up the tree's buffer sizes for each such driver
proc upsize_clock_drivers {cells} {
  set ladder {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
  set db [ord::get_db]
  set block [ord::get_db_block]
  set resized 0
  foreach cell $cells {
    set inst [sta::sta_to_db_inst $cell]
    set index [lsearch -exact $ladder [[$inst getMaster] getName]]
    if {$index >= 0 && $index < [llength $ladder] - 1} {
      $inst swapMaster [$db findMaster [lindex $ladder [expr {$index + 1}]]]
      incr resized
    }
  }
  puts "eco: $resized of [llength $cells] clock drivers upsized"
}

set clock_drivers [slow_clock_drivers $::env(ECO_CLOCK_SLEW_PS)]
puts "eco: [llength $clock_drivers] clock drivers with a sink over $::env(ECO_CLOCK_SLEW_PS) ps"
set slew_misses [sta::max_slew_violation_count]
set cap_misses [sta::max_capacitance_violation_count]
puts "eco: $slew_misses slew and $cap_misses capacitance misses"
set violations [expr {[sta::worst_slack -corner slow -max] < 0 || [sta::worst_slack -corner fast -min] < 0
                      || $slew_misses > 0 || $cap_misses > 0 || [llength $clock_drivers] > 0}]
if {$violations} {
  global_route -start_incremental
  upsize_clock_drivers $clock_drivers
  # Margins over the flow's extraction, which read 14 slew pins and -9.8 ps setup where
  # the first ECO had left none and -8.5 ps at sign-off
  repair_design -slew_margin $::env(ECO_SLEW_MARGIN_PCT)
  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN_PS) -max_utilization 80
  repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS) -max_utilization 80
  detailed_placement
  global_connect

  # Wires of the changed nets go, and the router puts them back
  set after [pin_places]
  set changed 0
  dict for {name pins} $after {
    if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
      set net [[ord::get_db_block] findNet $name]
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      incr changed
    }
  }
  puts "eco: $changed nets changed"
  global_route -end_incremental

  # Every other signal wire goes too, and the router starts again from the guides. Rerouting
  # only the changed nets stopped the tile's ECO route on connectivity breaks of untouched
  # nets (scan_in[3] among them) and then a segmentation fault.
  set destroyed 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr destroyed
    }
  }
  puts "eco: wires of $destroyed nets taken off, routed again from the guides"
  detailed_route -output_drc $report_dir/eco.drc.rpt -droute_end_iter 64 -verbose 1
}
save_stage eco

extract_and_annotate $stage_dir/eco.spef
report_stage eco

set channel [open $report_dir/eco.drc.rpt a+]
seek $channel 0
set markers [regexp -all {violation type} [read $channel]]
close $channel
if {$markers} {
  file rename -force $stage_dir/eco.odb $stage_dir/eco_with_violations.odb
  error "ECO routing left $markers violations"
}
