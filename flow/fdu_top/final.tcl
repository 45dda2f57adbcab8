# fdu_top final stage: fill, the database, DEF and netlist that sign-off reads, and figures
# on extracted parasitics
source [file join [file dirname [info script]] views.tcl]
source $::env(FLOW_LIB)/parasitics.tcl

set ::clock_tree_built 1
load_top_stage $::env(FINAL_SOURCE)
set_propagated_clock [all_clocks]

# Fill
# Plain fill only: decap cells carry M1 shapes beyond the rails, which break spacing to
# wires that are already routed.
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# Nets that share a name with an instance take a suffix (parasitics.tcl)
rename_nets_named_as_instances

# Slew repair by threshold swap
# The route can leave a pin over the slew limit that the repair after the tree read under
# it on placement parasitics: on p-r11, a NOR2x1 drove two buffers 40 and 47 um away with
# 333.9 ps at SS against 320 ps. Each such net's driver takes its SLVT flavour, whose
# layout differs from the others only in the threshold implant, so that no wire changes. A
# driver whose own pin holds by less than FINAL_SWAP_HOLD_PS at FF keeps its cell. The
# slews come from the route stage's own extraction: extracting here, before the database and
# DEF are written, dropped three M2 patches of the router from the GDS (p-r12's sign-off
# run, lvs).
foreach corner {slow fast} {
  read_spef -corner $corner $stage_dir/$::env(FINAL_SOURCE).spef
}
report_check_types -max_slew -violators -scenes slow > $report_dir/final.slew_unswapped.rpt
set channel [open $report_dir/final.slew_unswapped.rpt]
set swapped 0
set kept 0
set done {}
foreach line [split [read $channel] \n] {
  if {![string match *VIOLATED* $line]} {
    continue
  }
  if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)$} $line -> name]} {
    error "final: unread line of the slew report: $line"
  }
  set pin [get_pins $name]
  set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
  if {[llength $driver] != 1} {
    error "final: $name has [llength $driver] drivers"
  }
  set cell [get_cells -of_objects $driver]
  if {[get_full_name $cell] in $done} {
    continue
  }
  lappend done [get_full_name $cell]
  set master [get_property $cell ref_name]
  set faster [regsub {_ASAP7_75t_(L|R)$} $master {_ASAP7_75t_SL}]
  if {$faster eq $master} {
    incr kept
    continue
  }
  set hold [get_property $driver slack_min]
  if {$hold ne "" && $hold < $::env(FINAL_SWAP_HOLD_PS)} {
    puts [format "final: %s (%s) keeps its cell, its pin holds by %.1f ps" [get_full_name $cell] $master $hold]
    incr kept
    continue
  }
  replace_cell $cell $faster
  puts "final: [get_full_name $cell] $master -> $faster for $name"
  incr swapped
}
close $channel
puts "final: $swapped drivers of slew misses swapped to SLVT, $kept kept their cell"
report_check_types -max_slew -violators -scenes slow > $report_dir/final.slew_swapped.rpt

# Port registers by threshold swap
# Sign-off holds every register on a port path within 50 ps of the registers' mean arrival,
# midway between its early and late arrival, at each corner, and times the ports' budgets
# from that mean. The tree stage clocks input ports' registers later through chains of its
# own delay buffers (clk_skew_*, cts.tcl), capped at CTS_SKEW_PORT_PS after the mean on
# placement parasitics; routed, p-r13 put 67 of them 50 to 56 ps after it at SS (sign-off:
# 56.3 ps), while their port paths held by 15 to 56 ps. The input hold margin of the
# flow's SDC also left drain_ready's paths holding by 85 ps at FF on sign-off's extraction,
# through eleven hold buffers that cost its setup 5.6 ps at SS. Each move below swaps a
# cell for another flavour of the same layout, so that no wire changes:
# 1. a register whose slow-corner arrival is over FINAL_PORT_SKEW_PS after the mean takes
#    the SLVT flavour of its delay chain;
# 2. on each input port path that holds setup by less than FINAL_PORT_SETUP_PS at SS, hold
#    buffers take their SLVT flavour where their output pin holds by FINAL_SWAP_HOLD_PS in
#    the flow's timing (both corners, with the flow SDC's input hold margin);
# 3. a register that such a path still reaches too late takes the RVT flavour of its delay
#    chain, when its arrival stays within FINAL_PORT_SKEW_PS and its outputs hold setup
#    by FINAL_PORT_KEEP_PS.
proc skew_chain {inst} {
  set chain {}
  set iterm [$inst findITerm CLK]
  while {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver eq "NULL" || ![string match clk_skew_* [[$driver getInst] getName]]} {
      break
    }
    lappend chain [$driver getInst]
    set iterm [[$driver getInst] findITerm A]
  }
  return $chain
}

# Slow-corner arrival at a register's clock pin, midway between early and late, less the
# mean over every register (the port budgets' measure, /opt/signoff/sdc.tcl)
proc port_skew_ps {inst mean_ps} {
  sta::worst_slack_cmd max
  set vertex [lindex [[get_pins [$inst getName]/CLK] vertices] 0]
  set times [::clock_arrival::at_vertex $vertex rise 1]
  return [expr {[dict get $times clk slow] * 1e12 - $mean_ps}]
}

proc swap_flavour {inst flavour} {
  set master [[$inst getMaster] getName]
  set other [regsub {_ASAP7_75t_(L|R|SL)$} $master _ASAP7_75t_$flavour]
  if {$other eq $master} {
    return 0
  }
  replace_cell [get_cells [$inst getName]] $other
  return 1
}

# Endpoints of input port paths under a slack at sign-off's reference, each with its path's
# instances, read at once as a later search frees the paths
proc input_misses {limit_ps offset_ps} {
  set ends {}
  foreach path_end [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 \
                      -slack_max [expr {$limit_ps + $offset_ps}]] {
    set path [$path_end path]
    if {![[[$path start_path] pin] is_top_level_port]} {
      continue
    }
    set insts {}
    foreach point [$path pins] {
      if {![$point is_top_level_port]} {
        lappend insts [sta::sta_to_db_inst [$point instance]]
      }
    }
    lappend ends [list [sta::sta_to_db_inst [[$path_end pin] instance]] [expr {[$path_end slack] * 1e12 - $offset_ps}] \
      [lsort -unique $insts]]
  }
  return $ends
}

# The input budgets' reference as sign-off takes it
# The SDC counts the budgets from the register nearest the mean arrival at every corner of
# its session. Sign-off has one corner a session, the flow both, so their references differ:
# on p-r13 the flow's launched the inputs 15.8 ps earlier at SS, and the flow read setup
# +10.3 ps where sign-off read -5.6 ps. The offset is the late arrival at SS of the register
# nearest the slow corner's mean, less that of the flow's reference; it comes off each
# input path's slack below.
proc late_arrival_ps {pin} {
  set found [::clock_arrival::edges [lindex [$pin vertices] 0] rise max]
  return [expr {[dict get $found [list clk slow rise]] * 1e12}]
}
lassign [::clock_arrival::measure clk] clock_name clock_pins clock_means
set slow_reference ""
set slow_off 1e9
dict for {pin corners} $clock_pins {
  set rising [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  if {[dict exists $rising clk slow]} {
    set off [expr {abs([dict get $rising clk slow] - [dict get $clock_means slow])}]
    if {$off < $slow_off} {
      set slow_off $off
      set slow_reference $pin
    }
  }
}
set flow_references [lmap {key pin} [array get ::clock_arrival::chosen clk,*] { set pin }]
if {[llength $flow_references] != 1 || $slow_reference eq ""} {
  error "final: [llength $flow_references] references of clk's budgets in the flow's SDC, slow corner's: '$slow_reference'"
}
set reference_offset_ps [expr {[late_arrival_ps $slow_reference] - [late_arrival_ps [lindex $flow_references 0]]}]
puts [format "final: budgets' reference at SS %s, the flow's %s, inputs launched %.1f ps later at sign-off" \
  [get_full_name $slow_reference] [get_full_name [lindex $flow_references 0]] $reference_offset_ps]

set mean_ps [mean_clock_arrival clk slow]
set chained {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst findITerm CLK] ne "NULL" && [llength [skew_chain $inst]]} {
    lappend chained $inst
  }
}
set trimmed 0
set worst_ps -1e9
foreach inst $chained {
  set late_ps [port_skew_ps $inst $mean_ps]
  if {$late_ps > $::env(FINAL_PORT_SKEW_PS)} {
    foreach buffer [skew_chain $inst] {
      swap_flavour $buffer SL
    }
    set now_ps [port_skew_ps $inst $mean_ps]
    puts [format "final: %s at %.1f ps after the mean, %.1f ps with its chain in SLVT" [$inst getName] $late_ps $now_ps]
    set worst_ps [expr {max($worst_ps, $now_ps)}]
    incr trimmed
  }
}
puts [format "final: %d of %d delay-chained registers trimmed, the latest now %.1f ps after the mean at SS" \
  $trimmed [llength $chained] $worst_ps]

set faster 0
foreach entry [input_misses $::env(FINAL_PORT_SETUP_PS) $reference_offset_ps] {
  lassign $entry endpoint path_slack insts
  foreach inst $insts {
    if {![string match hold* [$inst getName]]} {
      continue
    }
    set hold [get_property [get_pins [$inst getName]/Y] slack_min]
    if {$hold < $::env(FINAL_SWAP_HOLD_PS)} {
      puts [format "final: %s keeps its cell, its output holds by %.1f ps" [$inst getName] $hold]
      continue
    }
    incr faster [swap_flavour $inst SL]
  }
}
puts "final: $faster hold buffers on input port paths swapped to SLVT"

set slower 0
foreach entry [input_misses $::env(FINAL_PORT_SETUP_PS) $reference_offset_ps] {
  lassign $entry endpoint path_slack insts
  set name [$endpoint getName]
  set chain [skew_chain $endpoint]
  if {![llength $chain]} {
    puts [format "final: %s holds setup by %.1f ps from an input and has no delay chain" $name $path_slack]
    continue
  }
  set keep 1e9
  foreach pin [get_pins -of_objects [get_cells $name] -filter "direction == output"] {
    set keep [expr {min($keep, [get_property $pin slack_max])}]
  }
  set masters [lmap buffer $chain { [$buffer getMaster] getName }]
  foreach buffer $chain {
    swap_flavour $buffer R
  }
  set now_ps [port_skew_ps $endpoint $mean_ps]
  if {$keep < $::env(FINAL_PORT_KEEP_PS) || $now_ps > $::env(FINAL_PORT_SKEW_PS)} {
    foreach buffer $chain master $masters {
      replace_cell [get_cells [$buffer getName]] $master
    }
    puts [format "final: %s holds setup by %.1f ps from an input; its chain in RVT would put it %.1f ps after the mean, outputs %.1f ps" \
      $name $path_slack $now_ps $keep]
    continue
  }
  puts [format "final: %s held setup by %.1f ps from an input, its chain in RVT puts it %.1f ps after the mean" \
    $name $path_slack $now_ps]
  incr slower
}
puts "final: $slower registers of input port paths clocked later by RVT chains"
report_checks -from [all_inputs] -path_delay max -group_path_count 20 -endpoint_path_count 1 \
  -format end > $report_dir/final.port_setup.rpt

# Database, DEF and netlist, written before extraction drops the router's patches
save_stage final
write_def $stage_dir/final.def
write_verilog -remove_cells [concat $::env(FILL_CELLS) $::env(TAP_CELL)] $stage_dir/final.v

# Figures on extracted parasitics
extract_and_annotate $stage_dir/final.spef
foreach corner {slow fast} {
  report_clock_skew -scenes $corner > $report_dir/final.skew_$corner.rpt
  report_clock_latency -include_internal_latency -scenes $corner > $report_dir/final.latency_$corner.rpt
}
report_stage final
