# ECO body shared by the levels: repair on the routed database in rounds, each timed on
# extracted parasitics, with only the changed nets routed again. The level's own eco.tcl
# loads the routed database and sources this file.

# Parasitics of the route stage
# Extraction rewrites every wire of the session's database and drops the router's patches
# (65,884 on t-rt5), and a detailed route after it starts from damaged wires on nets that no
# repair touched. So the ECO reads the route stage's SPEF, which was extracted from the same
# database, and each round's database is extracted by a process of its own.
proc read_parasitics {spef} {
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
  set ::eco_spef $spef
}

rename_nets_named_as_instances
read_parasitics $stage_dir/routed.spef
report_stage eco_start
file delete -force $report_dir/eco.drc.rpt

proc extract_saved {name} {
  global stage_dir
  set script [join [list \
    {source $::env(FLOW_LIB)/platform.tcl} \
    "read_db $stage_dir/$name.odb" \
    {define_process_corner -ext_model_index 0 X} \
    {extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules} \
    "write_spef $stage_dir/$name.spef" \
    exit] \n]
  set log [exec openroad -no_init -no_splash -threads [thread_count] << $script 2>@1]
  read_parasitics $stage_dir/$name.spef
  set open {}
  foreach {line name} [regexp -all -inline {RC of net \d+ (\S+) is disconnected} $log] {
    lappend open $name
  }
  return $open
}

# Where every signal net's pins are, with their cells' layouts. A threshold swap keeps the
# layout, so its nets keep their wires.
proc pin_places {} {
  set places {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set layout [regsub {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] ""]
      lappend pins "[$inst getName]/[[$iterm getMTerm] getName] $layout [$inst getLocation] [$inst getOrient]"
    }
    dict set places [$net getName] [lsort $pins]
  }
  return $places
}

proc layouts {} {
  set layouts {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set layouts [$inst getName] [regsub {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] ""]
  }
  return $layouts
}

proc destroy_wires {names} {
  set block [ord::get_db_block]
  set destroyed 0
  set bare 0
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      continue
    }
    if {[$net getWire] eq "NULL"} {
      incr bare
    } else {
      odb::dbWire_destroy [$net getWire]
      incr destroyed
    }
  }
  return "wires of $destroyed taken off, $bare without wires"
}

# Clock drivers with a pin over ECO_CLOCK_SLEW_PS at SS on the flow's extraction, and a
# larger buffer of the tree's sizes above them. Sign-off holds clock pins to 60 ps at every
# corner; its extraction read up to 1.5 ps more than this.
set clock_ladder {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}

proc slow_clock_drivers {limit_ps} {
  set drivers {}
  foreach pin [get_pins */CLK] {
    if {[get_property $pin slew_max_rise] > $limit_ps} {
      set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
      if {[llength $driver]} {
        set inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
        set index [lsearch -exact $::clock_ladder [[$inst getMaster] getName]]
        if {$index >= 0 && $index < [llength $::clock_ladder] - 1} {
          dict set drivers [$inst getName] $inst
        }
      }
    }
  }
  return [dict values $drivers]
}

proc upsize_clock_drivers {insts} {
  set db [ord::get_db]
  foreach inst $insts {
    set index [lsearch -exact $::clock_ladder [[$inst getMaster] getName]]
    $inst swapMaster [$db findMaster [lindex $::clock_ladder [expr {$index + 1}]]]
  }
  puts "eco: [llength $insts] clock drivers upsized"
}

proc slew_pins {scene file} {
  report_check_types -max_slew -violators -scenes $scene > $file
  set channel [open $file]
  set count [regexp -all {VIOLATED} [read $channel]]
  close $channel
  return $count
}

proc round_figures {label} {
  global report_dir
  set figures [list \
    setup_ps [format %.1f [sta::worst_slack -corner slow -max]] \
    hold_ps [format %.1f [sta::worst_slack -corner fast -min]] \
    slew_pins_ss [slew_pins slow $report_dir/$label.electrical_slow.rpt] \
    slew_pins_ff [slew_pins fast $report_dir/$label.electrical_fast.rpt] \
    capacitance_pins [sta::max_capacitance_violation_count]]
  puts "eco: $label $figures"
  return $figures
}

# Pins over the slew limit in the last round's reports, read on the extraction at both
# corners: {net {pin slew_ps limit_ps}} with the worst pin of each net
proc extracted_slew_misses {round} {
  global report_dir
  set label round[expr {$round - 1}]
  set misses {}
  foreach corner {slow fast} {
    set file $report_dir/$label.electrical_$corner.rpt
    if {![file exists $file]} {
      error "eco: $file is missing"
    }
    set channel [open $file]
    set text [read $channel]
    close $channel
    foreach line [split $text \n] {
      if {![string match *VIOLATED* $line]} {
        continue
      }
      if {![regexp {^\s*(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+[-0-9.]+\s+\(VIOLATED\)} $line -> pin limit slew]} {
        error "eco: unparsed line in $file: $line"
      }
      set net [get_full_name [get_nets -of_objects [get_pins $pin]]]
      if {![dict exists $misses $net] || [lindex [dict get $misses $net] 1] < $slew} {
        dict set misses $net [list $pin $slew $limit]
      }
    }
  }
  return $misses
}

# Repair each missed net with a margin of its own: the estimate E and the extraction X of its
# worst pin give 1 - (1 - ECO_SLEW_MARGIN_PCT) * E / X, between ECO_SLEW_MARGIN_PCT and 95%.
# Placement estimates must be in force.
proc repair_extracted_slew {misses} {
  set base [expr {$::env(ECO_SLEW_MARGIN_PCT) / 100.0}]
  set repaired 0
  dict for {name miss} $misses {
    lassign $miss pin extracted limit
    set net [get_nets $name]
    set pin [get_pins $pin]
    set estimated [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    set margin [expr {100.0 * (1.0 - (1.0 - $base) * $estimated / $extracted)}]
    set margin [expr {min(95.0, max(100.0 * $base, $margin))}]
    puts [format "eco: slew of %s at %s, %.1f ps extracted and %.1f ps estimated, repaired with a %.0f%% margin" \
      $name [get_full_name $pin] $extracted $estimated $margin]
    rsz::repair_net_cmd $net 0 $margin 0
    incr repaired
  }
  puts "eco: $repaired nets over the slew limit on the extraction repaired"
}

# Detailed route of the nets without wires. The router can stop on a pin without access
# point (DRT-1231) or a connectivity break on nets that no repair touched; their wires go
# too and the route runs again.
proc route_changed_nets {} {
  global report_dir
  set block [ord::get_db_block]
  for {set attempt 1} {$attempt <= 3} {incr attempt} {
    set failed [catch {tee -variable log \
      "detailed_route -output_drc $report_dir/eco.drc.rpt -droute_end_iter 64 -verbose 1"} message]
    set broken {}
    foreach line [split $log \n] {
      if {![regexp {DRT-1231|checkConnectivity break} $line]} {
        continue
      }
      foreach word [regsub -all {[,;()'"]} $line " "] {
        set word [string trimright $word .]
        if {[$block findNet $word] ne "NULL"} {
          lappend broken $word
        } elseif {[string first / $word] > 0 && [set iterm [$block findITerm $word]] ne "NULL"
                  && [$iterm getNet] ne "NULL"} {
          lappend broken [[$iterm getNet] getName]
        }
      }
    }
    set broken [lsort -unique $broken]
    if {![llength $broken]} {
      if {$failed} {
        error "eco: detailed route stopped: $message"
      }
      return
    }
    puts "eco: route attempt $attempt left [llength $broken] nets unconnected ([lrange $broken 0 9]),\
      [destroy_wires $broken]"
  }
  error "eco: detailed route still left nets unconnected after three attempts"
}

# Rounds of repair, placement of the new and resized cells, and routing of the changed nets
# Three rounds at most; each reads the extraction of the one before.
set figures [round_figures round0]
set rounds 0
for {set round 1} {$round <= 3} {incr round} {
  set clock_drivers [slow_clock_drivers $::env(ECO_CLOCK_SLEW_PS)]
  if {[dict get $figures setup_ps] >= 0 && [dict get $figures hold_ps] >= 0
      && [dict get $figures slew_pins_ss] == 0 && [dict get $figures slew_pins_ff] == 0
      && [dict get $figures capacitance_pins] == 0 && ![llength $clock_drivers]} {
    break
  }
  set start [clock seconds]
  incr rounds
  set slew_misses [extracted_slew_misses $round]
  set before [pin_places]
  set old_layouts [layouts]
  # Nets that repair changes are estimated from placement. The resizer still took some from
  # the incremental global route, which missed pins of them (EST-0026).
  global_route -start_incremental
  est::set_parasitics_src placement
  upsize_clock_drivers $clock_drivers

  # Slew first, on the nets that the extraction finds over the limit
  # The resizer can only estimate, and its placement estimate reads routed nets far fast: on
  # t-rt8's route a 36 um net from a scan flop read 126 ps there and 346 ps extracted. A
  # repair_design over the whole block on that estimate (128c524) buffered 12 nets that the
  # extraction passed and routed their new wires over the read select, which took the round
  # from 2 slew pins to 32 and then 44 at SS, while the two real misses stayed below its
  # sight. Each net over the limit on the extraction is repaired alone, with the margin that
  # makes its estimate stand for its extracted slew, so that the repaired net lands
  # ECO_SLEW_MARGIN_PCT inside the limit if the two keep their ratio. Repair comes before
  # any repair_timing in the session, after which the resizer stopped on a net whose route
  # reached one pin of two (RSZ-0074).
  estimate_parasitics -placement
  repair_extracted_slew $slew_misses

  # Threshold swaps before any other setup move
  # A swap keeps the cell's layout, so its nets keep their wires. Any other move routes a
  # net again, and a new route of a fanout net can cost tens of ps: on t-rt6g an upsized
  # driver added 44 ps to its far sink, and a pin swap on a load of a 29-pin net added 49 ps.
  # The resizer puts the nets of each swapped cell on estimates, which read the read entry
  # port's fanout nets fast (+16.4 ps read, -8.6 ps on the extraction), so the extraction
  # is read again after each pass and the swaps go on from there.
  for {set pass 1} {$pass <= 4} {incr pass} {
    repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN_PS) -sequence vt_swap \
      -skip_pin_swap -skip_last_gasp -max_utilization 80
    read_parasitics $::eco_spef
    set setup [sta::worst_slack -corner slow -max]
    puts "eco: threshold swaps, pass $pass, setup [format %.1f $setup] ps on the extraction"
    if {$setup >= $::env(ECO_SETUP_MARGIN_PS)} {
      break
    }
  }
  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN_PS) -skip_pin_swap -max_utilization 80
  repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS) -max_utilization 80

  # Only new and resized cells move
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $old_layouts $name]
        && [dict get $old_layouts $name] eq [regsub {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] ""]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  global_connect

  # Wires of the changed nets go, and the router puts them back
  set changed {}
  dict for {name pins} [pin_places] {
    if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
      lappend changed $name
    }
  }
  puts "eco: round $round, [llength $changed] nets changed, [destroy_wires $changed]"
  global_route -end_incremental
  route_changed_nets

  rename_nets_named_as_instances
  save_stage eco
  set open [extract_saved eco]
  if {[llength $open]} {
    puts "eco: extraction found [llength $open] nets open ([lrange $open 0 9]), [destroy_wires $open]"
    route_changed_nets
    save_stage eco
    set open [extract_saved eco]
    if {[llength $open]} {
      error "eco: nets still open after a second route: [lrange $open 0 9]"
    }
  }
  set figures [round_figures round$round]
  puts "eco: round $round took [expr {[clock seconds] - $start}] s"
}

if {!$rounds} {
  save_stage eco
  file copy -force $stage_dir/routed.spef $stage_dir/eco.spef
}
report_stage eco

set channel [open $report_dir/eco.drc.rpt a+]
seek $channel 0
set markers [regexp -all {violation type} [read $channel]]
close $channel
if {$markers} {
  file rename -force $stage_dir/eco.odb $stage_dir/eco_with_violations.odb
  error "ECO routing left $markers violations"
}
