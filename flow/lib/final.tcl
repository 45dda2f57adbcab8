# Final stage: fill, the database, DEF and netlist that sign-off and the top read, and figures
# on extracted parasitics
source $::env(FLOW_LIB)/open.tcl
source $::env(FLOW_LIB)/parasitics.tcl

set ::clock_tree_built 1
load_stage $::env(FINAL_SOURCE)
set_propagated_clock [all_clocks]

# Fill
# Plain fill only: decap cells carry M1 shapes beyond the rails, which break spacing to
# wires that are already routed.
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# Nets that share a name with an instance take a suffix (parasitics.tcl)
rename_nets_named_as_instances

# Stage floor by threshold swap
# The flat stage table (scripts/flat_stages.tcl) asks for the pipeline's stages within 150 ps
# of one another. In the tile the accumulate loop and the merge fell short of the others:
# on t-rt9r the entry clock gates' enables held by 80.4 ps at SS and the merge's payload
# registers by 106.2 ps, through LVT decode and buffers that the route left with 120 to
# 210 ps slews, while the lanes' stages held by 190 ps or more. Each internal path under
# FINAL_STAGE_FLOOR_PS at SS takes the SLVT flavour of its cells, whose layout differs from
# the others only in the threshold implant, so that no wire changes. The paths are those
# that end at registers and clock gates named by FINAL_STAGE_ENDPOINTS. Kept as they are:
# - sequential and clock cells;
# - every cell in the fan-out of an input port or the fan-in of an output port, so that the
#   tile's interface timing, and with it the views that the top is built on, stays as it was;
# - a cell whose output holds by less than FINAL_SWAP_HOLD_PS at FF.
# Timing comes from the source stage's own extraction, as the database and DEF are written
# before this stage extracts.
proc port_cone_insts {} {
  set cone {}
  set front {}
  foreach {ports direction} [list [all_inputs -no_clocks] input [all_outputs] output] {
    foreach port $ports {
      set net [[ord::get_db_block] findNet [get_full_name $port]]
      if {$net ne "NULL"} {
        lappend front [list $net $direction]
      }
    }
  }
  while {[llength $front]} {
    set next {}
    foreach entry $front {
      lassign $entry net direction
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set key [$inst getName]
        if {[dict exists $cone $key]} {
          continue
        }
        set master [$inst getMaster]
        if {[$master isSequential] || [string match ICG* [$master getName]]} {
          continue
        }
        if {$direction eq "input" && [$iterm isInputSignal]} {
          dict set cone $key 1
          foreach out [$inst getITerms] {
            if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
              lappend next [list [$out getNet] input]
            }
          }
        } elseif {$direction eq "output" && [$iterm isOutputSignal]} {
          dict set cone $key 1
          foreach in [$inst getITerms] {
            if {[$in isInputSignal] && [$in getNet] ne "NULL"} {
              lappend next [list [$in getNet] output]
            }
          }
        }
      }
    }
    set front $next
  }
  return $cone
}

if {[info exists ::env(FINAL_STAGE_FLOOR_PS)] && $::env(FINAL_STAGE_FLOOR_PS) ne ""} {
  foreach corner {slow fast} {
    read_spef -corner $corner $stage_dir/$::env(FINAL_SOURCE).spef
  }
  set cone [port_cone_insts]
  puts "final: [dict size $cone] cells in the ports' cones keep their flavour"
  set floor_ps $::env(FINAL_STAGE_FLOOR_PS)
  set stage_ends {}
  foreach cell [get_cells *] {
    if {![regexp $::env(FINAL_STAGE_ENDPOINTS) [get_full_name $cell]]} {
      continue
    }
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
      if {[get_property $pin lib_pin_name] ni {CLK SE SI}} {
        lappend stage_ends $pin
      }
    }
  }
  if {![llength $stage_ends]} {
    error "final: no register matches FINAL_STAGE_ENDPOINTS $::env(FINAL_STAGE_ENDPOINTS)"
  }
  puts "final: [llength $stage_ends] stage endpoints under a floor of $floor_ps ps"
  # Paths from registers only: an enable whose worst path starts at rst_n is judged at the top,
  # where that port comes from a column register
  set registers [all_registers]
  set swapped 0
  set held 0
  set tried {}
  for {set round 1} {$round <= 10} {incr round} {
    set moved 0
    # The paths' output pins are read at once, since a swap frees the paths that a search returned
    set short 0
    set points {}
    foreach path_end [find_timing_paths -from $registers -to $stage_ends -path_delay max \
                        -group_path_count 2000 -endpoint_path_count 1 -slack_max $floor_ps] {
      set path [$path_end path]
      if {[[[$path start_path] pin] is_top_level_port] || [[$path_end pin] is_top_level_port]} {
        continue
      }
      incr short
      foreach point [$path pins] {
        if {![$point is_top_level_port] && [get_property $point direction] eq "output"} {
          lappend points [get_full_name $point]
        }
      }
    }
    foreach point_name [lsort -unique $points] {
      set point [get_pins $point_name]
      set cell [$point instance]
      set name [get_full_name $cell]
      set master [get_property $cell ref_name]
      if {[dict exists $tried $name] || [dict exists $cone $name]} {
        continue
      }
      dict set tried $name 1
      set db_master [[sta::sta_to_db_inst $cell] getMaster]
      if {[$db_master isSequential] || [string match ICG* $master] || [string match clk* $name]} {
        continue
      }
      set faster [regsub {_ASAP7_75t_(L|R)$} $master {_ASAP7_75t_SL}]
      if {$faster eq $master} {
        continue
      }
      set hold [get_property $point slack_min]
      if {$hold ne "" && $hold < $::env(FINAL_SWAP_HOLD_PS)} {
        puts [format "final: %s (%s) keeps its cell, its output holds by %.1f ps" $name $master $hold]
        incr held
        continue
      }
      replace_cell $cell $faster
      incr moved
    }
    incr swapped $moved
    puts "final: round $round, $short internal paths under $floor_ps ps, $moved cells swapped to SLVT"
    if {!$moved} {
      break
    }
  }
  set worst [lindex [find_timing_paths -from $registers -to $stage_ends -path_delay max -group_path_count 1] 0]
  puts [format "final: %d cells swapped to SLVT for the stage floor, %d kept for hold; worst stage endpoint %.1f ps at %s" \
    $swapped $held [expr {[$worst slack] * 1e12}] [get_full_name [$worst pin]]]
  report_checks -from $registers -to $stage_ends -path_delay max -group_path_count 40 -endpoint_path_count 1 -format end \
    > $report_dir/final.floor.rpt
  report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -format end > $report_dir/final.floor_hold.rpt
}

# Database, DEF and netlist, written before extraction drops the router's patches
save_stage final
write_def $stage_dir/final.def
write_verilog -remove_cells [concat $::env(FILL_CELLS) $::env(TAP_CELL)] $stage_dir/final.v

# Figures on extracted parasitics
extract_and_annotate $stage_dir/final.spef
foreach corner {slow fast} {
  report_clock_skew -scenes $corner > $report_dir/final.skew_$corner.rpt
  report_clock_latency -scenes $corner > $report_dir/final.latency_$corner.rpt
}
report_stage final
