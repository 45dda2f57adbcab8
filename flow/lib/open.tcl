# OpenROAD session set-up shared by the stages
source $::env(FLOW_LIB)/platform.tcl

set stage_dir $::env(BUILD_DIR)
set report_dir $::env(BUILD_DIR)/reports
file mkdir $report_dir

proc read_views {} {
  global tech_lef

  # The kit's FF and SS views differ in a few arcs of the XOR cells and in output-pin
  # timing groups, which OpenSTA reports on every read.
  suppress_message STA 1111
  suppress_message STA 1212

  read_lef $tech_lef
  foreach lef [cell_lefs] {
    read_lef $lef
  }

  define_corners slow fast
  foreach lib [liberty_files SS] {
    read_liberty -corner slow $lib
  }
  foreach lib [liberty_files FF] {
    read_liberty -corner fast $lib
  }
}

# Cells that repair must not use, once the design is linked
proc set_dont_use_cells {} {
  foreach pattern $::env(DONT_USE_CELLS) {
    set cells [get_lib_cells -quiet */$pattern]
    if {[llength $cells]} {
      set_dont_use $cells
    }
  }
}

proc read_constraints {} {
  foreach sdc $::env(SDC_FILES) {
    read_sdc $sdc
  }
}

# Wire parasitics for estimates before extraction
# Clock nets are estimated on the tree's own layer, because the platform's
# figure (51 ohm/um) is for thin layers and overstates insertion delay.
proc set_wire_parasitics {} {
  global platform_dir
  source $platform_dir/setRC.tcl
  set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
}

proc set_routing_layers_for_block {} {
  set layers $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
  set_routing_layers -signal $layers -clock $layers
  set_global_routing_layer_adjustment $layers 0.25
}

# Sites kept free on each side of every cell by the legalizer (CELL_PAD_SITES), so that
# neighbours' pins on M1 leave room for the M2 access and its end-of-line keep-outs
proc set_cell_padding {} {
  if {[info exists ::env(CELL_PAD_SITES)] && $::env(CELL_PAD_SITES) > 0} {
    set_placement_padding -global -left $::env(CELL_PAD_SITES) -right $::env(CELL_PAD_SITES)
  }
}

proc load_stage {name} {
  global stage_dir
  read_views
  read_db $stage_dir/$name.odb
  set_dont_use_cells
  read_constraints
  set_wire_parasitics
  set_routing_layers_for_block
  set_cell_padding
}

proc save_stage {name} {
  global stage_dir
  write_db $stage_dir/$name.odb.partial
  file rename -force $stage_dir/$name.odb.partial $stage_dir/$name.odb
}

# Share of cells in the SLVT flavour, physical-only cells aside
proc slvt_percent {} {
  set cells 0
  set slvt 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE"} {
      continue
    }
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      incr slvt
    }
  }
  return [expr {$cells ? 100.0 * $slvt / $cells : 0.0}]
}

proc cell_area_um2 {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE"} {
      continue
    }
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
  return $area
}

# Figures of a stage: slow-corner setup, fast-corner hold, area, utilization, SLVT share
proc report_stage {name} {
  global report_dir

  report_checks -path_delay max -scenes slow -group_path_count 20 -fields {slew cap fanout} \
    -format full_clock_expanded > $report_dir/$name.setup.rpt
  report_checks -path_delay min -scenes fast -group_path_count 5 > $report_dir/$name.hold.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/$name.electrical.rpt
  check_setup -verbose > $report_dir/$name.check_setup.rpt

  set wns [sta::worst_slack -corner slow -max]
  set tns [sta::total_negative_slack -corner slow -max]
  set hold [sta::worst_slack -corner fast -min]
  set figures [dict create \
    stage $name \
    setup_wns_ps [format %.1f $wns] \
    setup_tns_ps [format %.1f $tns] \
    hold_wns_ps [format %.1f $hold] \
    cell_area_um2 [format %.1f [cell_area_um2]] \
    utilization_pct [format %.1f [expr {100.0 * [rsz::utilization]}]] \
    slvt_pct [format %.1f [slvt_percent]] \
    instances [llength [get_cells *]]]
  set channel [open $report_dir/$name.figures w]
  dict for {key value} $figures {
    puts $channel "$key $value"
  }
  close $channel
  puts "FIGURES $figures"
}
