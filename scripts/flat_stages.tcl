# Worst setup slack at each pipeline edge from the issue stage to the accumulate loop, in the flat design at SS
# Run from the project root in sta with the settings of scripts/flat_timing.tcl, and FLAT_STAGES
# naming the table (make flat-stages).

if {![info exists ::env(FLAT_STAGES)] || $::env(FLAT_STAGES) eq ""} {
  puts "flat_stages: FLAT_STAGES is not set"
  exit 1
}
set ::env(FLAT_MODE) func
set ::env(FLAT_CORNER) SS
set script_name flat_stages
source scripts/flat_timing.tcl

# The tile's stages are the ones of the per-level table, read from that script so that
# both tables follow the same patterns.
set channel [open scripts/stage_slack.tcl]
set text [read $channel]
close $channel
if {![regexp {\nset stages\(fdu_tile\) \{(.*?)\n\}} $text -> tile_stages] || [llength $tile_stages] != 14} {
  stop "no seven-stage table for fdu_tile in scripts/stage_slack.tcl"
}

# Edges 0 to 3 in the top, by register and clock gate names of the synthesized netlist
# Synthesis merges the three lanes' valid bits, which are equal at three lanes, and names
# the register after a clock gate enable that it drives: u_decode.u_target_gate.enable is
# the pair valid of edge 1 and u_column0.u_payload_gate.enable the lane valid of edge 2.
set edges {
  0  top  {issue}               {^(u_issue\.|buffer_read_addr|tag_)|^u_bbuf\d\.u_ram$}
  1  top  {ordered pairs}       {^u_decode\.(target_|density_|pair_|u_pair_gate\.|u_target_gate\.enable)|^record_(issued|discarded)}
  2  top  {target, density}     {^(lane_|u_decode\.u_target_gate\.u_icg)|^u_column\d\.u_payload_gate\.enable|^u_dens\d\.u_ram$}
  3  top  {column registers}    {^u_column\d\.(valid_q|value_q|factor_q|owner_q|entry_q|scale_q|u_payload_gate\.u_icg)}
}
set edge 4
foreach {stage pattern} $tile_stages {
  lappend edges $edge tile $stage $pattern
  incr edge
}

# The spread covers the read-to-accumulate window of scripts/latency.py, which starts at the
# edge where the block buffer takes its read address. That edge ends the issue stage, so the
# issue stage is timed and printed but lies before the window.
set window_start 0

# Endpoints: data pins of the flops, enables of the clock gates, and the SRAMs' read address
# and enable. The SRAMs' write pins belong to the copy and density load, not to this path.
set skipped_pins {CLK clk SE SI we_in wd_in* w_mask_in*}
foreach {edge level stage pattern} $edges {
  set ends($edge) {}
}
foreach cell [get_cells -hierarchical *] {
  set name [get_full_name $cell]
  if {[regexp {^u_tile_\d\d/(.*)$} $name -> local]} {
    set level tile
  } else {
    set level top
    set local $name
  }
  foreach {edge cell_level stage pattern} $edges {
    if {$cell_level ne $level || ![regexp $pattern $local]} {
      continue
    }
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
      set pin_name [get_property $pin lib_pin_name]
      set skip 0
      foreach skipped $skipped_pins {
        if {[string match $skipped $pin_name]} {
          set skip 1
        }
      }
      if {!$skip} {
        lappend ends($edge) $pin
      }
    }
  }
}
foreach {edge level stage pattern} $edges {
  if {![llength $ends($edge)]} {
    stop "no register of edge $edge ($stage) matches $pattern"
  }
}
progress "stage endpoints found"

# Worst path into each edge
set lines {}
set window_slacks {}
set outside {}
foreach {edge level stage pattern} $edges {
  set path_end [lindex [find_timing_paths -to $ends($edge) -path_delay max -group_path_count 1 -sort_by_slack] 0]
  if {$path_end eq "" || [$path_end is_unconstrained]} {
    stop "no constrained path ends at edge $edge ($stage)"
  }
  set slack [expr {[$path_end slack] * 1e12}]
  set start_pin [get_full_name [[[$path_end path] start_path] pin]]
  set window [expr {$edge > $window_start ? "inside" : "outside"}]
  lappend lines [format "%4d  %-5s %-18s %-8s %6d %9.1f  %s <- %s" $edge $level $stage $window \
    [llength $ends($edge)] $slack [get_full_name [$path_end pin]] $start_pin]
  if {$window eq "inside"} {
    lappend window_slacks $slack
    set last_edge $edge
  } else {
    lappend outside [format "edge %d (%s) %.1f ps" $edge $stage $slack]
  }
}
if {![llength $window_slacks]} {
  stop "no stage after edge $window_start"
}
set best [tcl::mathfunc::max {*}$window_slacks]
set worst [tcl::mathfunc::min {*}$window_slacks]
set spread [format "SPREAD %.1f ps over edges %d to %d, read to accumulate" [expr {$best - $worst}] \
  [expr {$window_start + 1}] $last_edge]
set extremes [format "best %.1f ps, worst %.1f ps; outside the window: %s" $best $worst [join $outside ", "]]

set table [open $::env(FLAT_STAGES) w]
puts $table "Flat setup slack at each pipeline edge, mode func, corner SS (scripts/flat_stages.tcl)"
puts $table "Top: $::env(TOP_NETLIST), $::env(TOP_SPEF)"
puts $table "Tile: $::env(TILE_NETLIST), $::env(TILE_SPEF)\n"
puts $table [format "%4s  %-5s %-18s %-8s %6s %9s  %s" edge level stage window ends slack_ps \
  "worst endpoint <- startpoint"]
puts $table [join $lines "\n"]
puts $table ""
puts $table $spread
puts $table $extremes
close $table
puts [join $lines "\n"]
puts $spread
puts $extremes
