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
