# Worst setup slack at each pipeline stage boundary of a placed or routed level
# Run from the project root:
#   LEVEL=fdu_tile ODB=build/flow_tile/placed.odb openroad -no_init -no_splash -exit scripts/stage_slack.tcl
# SPEF names extracted parasitics, and the top needs MACRO_LIBS_SLOW as its flow sets it.

# Stages of each level, by regular expressions on register and clock gate names
set stages(fdu_tile) {
  {lane stage 1}      {^g_lane\[\d\]\.u_lane\.(stage1_|u_stage1_gate\.)}
  {lane stage 2}      {^g_lane\[\d\]\.u_lane\.(stage2_|u_\w+_csa\.|u_stage2_gate\.)}
  {lane stage 3}      {^g_lane\[\d\]\.u_lane\.(stage3_|u_stage3_gate\.)}
  {lane stage 4}      {^g_lane\[\d\]\.u_lane\.(stage4_|entry_next|u_stage4_gate\.)}
  {lane stage 5}      {^g_lane\[\d\]\.u_lane\.(addend|nan_event|overflow_event|u_stage5_gate\.)|^u_merge\.(same_entry|carrier)}
  {merge}             {^(u_merge\.|u_accumulator\.)?(sum_valid|write_select|read_select|merge_nan|merge_overflow)|^u_merge\.g_payload}
  {accumulate loop}   {^u_accumulator\.(g_entry|g_written|written_valid|pending)|^flag_ovf}
}
set stages(fdu_top) {
  {issue}             {^(u_issue\.|buffer_read_addr)}
  {top stage 1}       {^(lane_|tag_|u_decode\.)|^u_dens\d\.u_ram$}
  {top stage 2}       {^u_column\d\.(valid_q|value_q|factor_q|owner_q|entry_q|scale_q|u_payload_gate)}
}
set default_odb(fdu_tile) build/flow_tile/placed.odb
set default_odb(fdu_top) build/flow_top/placed.odb

set level [expr {[info exists ::env(LEVEL)] ? $::env(LEVEL) : "fdu_tile"}]
if {![info exists stages($level)]} {
  puts "stage_slack: no stage table for $level"
  exit 1
}
set odb [expr {[info exists ::env(ODB)] ? $::env(ODB) : $default_odb($level)}]

# Slow corner only, as setup is judged there
if {![info exists ::env(VT_LIST)]} {
  set ::env(VT_LIST) "LVT SLVT"
}
source flow/lib/platform.tcl
suppress_message STA 1111
suppress_message STA 1212
set libs [liberty_files SS]
if {$level eq "fdu_top"} {
  lappend libs {*}$::env(MACRO_LIBS_SLOW)
}
foreach lib $libs {
  read_liberty $lib
}
read_db $odb

# Endpoints of each stage: the data pins of its flops and the enables of its clock gates
set cells [get_cells *]
set failed 0
foreach {stage pattern} $stages($level) {
  set ends($stage) {}
  foreach cell $cells {
    if {![regexp $pattern [get_full_name $cell]]} {
      continue
    }
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
      if {[get_property $pin lib_pin_name] ni {CLK clk SE SI}} {
        lappend ends($stage) $pin
      }
    }
  }
  if {![llength $ends($stage)]} {
    puts "stage_slack: no register of $stage matches $pattern"
    set failed 1
  }
}
if {$failed} {
  exit 1
}

read_sdc constraints/$level/func.sdc
if {[info exists ::env(SPEF)]} {
  read_spef $::env(SPEF)
} else {
  source $platform_dir/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}

# Worst path into each stage
puts [format "%-16s %5s %9s  %s" stage ends slack_ps "worst endpoint <- startpoint"]
set slacks {}
foreach {stage pattern} $stages($level) {
  set path_end [lindex [find_timing_paths -to $ends($stage) -path_delay max -group_path_count 1 -sort_by_slack] 0]
  if {$path_end eq "" || [$path_end is_unconstrained]} {
    puts "stage_slack: no constrained path ends in $stage"
    exit 1
  }
  set slack [expr {[$path_end slack] * 1e12}]
  set start [get_full_name [[[$path_end path] start_path] pin]]
  puts [format "%-16s %5d %9.1f  %s <- %s" $stage [llength $ends($stage)] $slack [get_full_name [$path_end pin]] $start]
  lappend slacks $slack
}

set best [tcl::mathfunc::max {*}$slacks]
set worst [tcl::mathfunc::min {*}$slacks]
puts [format "spread %.1f ps (best %.1f, worst %.1f)" [expr {$best - $worst}] $best $worst]
