# Flat timing of fdu_top through the tile hierarchy, one mode and one corner a session
# Run from the project root in sta, as flow/flat.mk does:
#   FLAT_MODE=func FLAT_CORNER=SS TOP_NETLIST=... TOP_SPEF=... TILE_NETLIST=... TILE_SPEF=...
#   SRAM_LIBS=... VT_LIST=... FLAT_OUT=build/flat/timing sta -no_init -no_splash -threads 4 -exit scripts/flat_timing.tcl

if {![info exists script_name]} {
  set script_name flat_timing
}

proc stop {message} {
  puts "$::script_name: $message"
  exit 1
}

foreach name {FLAT_MODE FLAT_CORNER TOP_NETLIST TOP_SPEF TILE_NETLIST TILE_SPEF SRAM_LIBS VT_LIST FLAT_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    stop "$name is not set"
  }
}
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set out_dir $::env(FLAT_OUT)
set sdc constraints/fdu_top/$mode.sdc
set limits_file signoff/fdu_top.limits.toml
set tile_master fdu_tile
set tile_count 12

# Setup is judged at the slow corner and hold at the fast one.
switch $corner {
  SS {set check setup; set delay max}
  FF {set check hold; set delay min}
  default {stop "corner $corner is neither SS nor FF"}
}

set inputs [list $::env(TOP_NETLIST) $::env(TOP_SPEF) $::env(TILE_NETLIST) $::env(TILE_SPEF) $sdc $limits_file]
foreach file [concat $inputs $::env(SRAM_LIBS)] {
  if {![file readable $file]} {
    stop "missing $file"
  }
}
file mkdir $out_dir
set start [clock seconds]

proc progress {step} {
  puts "$::script_name: $step at [expr {[clock seconds] - $::start}] s"
  flush stdout
}

# Runs a read with its messages captured, and stops on any warning, since a
# skipped line of a netlist, SPEF or SDC is a wrong result and not a remark.
proc read_clean {what args} {
  sta::redirect_string_begin
  set failed [catch {uplevel 1 $args} result]
  set text [sta::redirect_string_end]
  set warnings [regexp -all -line {^(Warning|Error)} $text]
  if {$failed || $warnings} {
    set lines [split [string trim $text] "\n"]
    puts [join [lrange $lines 0 19] "\n"]
    if {[llength $lines] > 20} {
      puts "... [expr {[llength $lines] - 20}] more lines"
    }
    if {$failed} {
      puts $result
    }
    stop "$what: [expr {$failed ? "failed" : "$warnings warnings"}]"
  }
  return $result
}

# Kit cells and SRAMs
# The SRAMs have a typical view alone, which stands in at both corners.
source flow/lib/platform.tcl
suppress_msg 1111 1212
foreach lib [concat [liberty_files $corner] $::env(SRAM_LIBS)] {
  read_liberty $lib
}

# Both netlists, linked through the tile copies
read_clean "top netlist" read_verilog $::env(TOP_NETLIST)
read_clean "tile netlist" read_verilog $::env(TILE_NETLIST)
read_clean "link" link_design -no_black_boxes fdu_top
progress linked

set tiles {}
foreach cell [get_cells *] {
  if {[get_property $cell ref_name] eq $tile_master} {
    lappend tiles [get_full_name $cell]
  }
}
set expected {}
for {set index 0} {$index < $tile_count} {incr index} {
  lappend expected [format u_tile_%02d $index]
}
if {[lsort $tiles] ne $expected} {
  stop "tile copies are {[lsort $tiles]}, expected {$expected}"
}
foreach tile $tiles {
  if {[sta::Instance_is_leaf [sta::find_instance $tile]]} {
    stop "$tile is not linked to the tile netlist"
  }
}

# Extracted parasitics, the tile's once for each copy
read_clean "top SPEF" read_spef $::env(TOP_SPEF)
foreach tile $tiles {
  read_clean "tile SPEF in $tile" read_spef -path $tile $::env(TILE_SPEF)
}

progress "parasitics read"

# Every driver with a load must be annotated. Drivers without a load (unused
# SRAM outputs and input ports, the tree's dummy loads) have no net to annotate.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set section ""
set unannotated {}
set partial {}
set no_load 0
foreach line [split $annotation "\n"] {
  if {[regexp {^Found \d+ unannotated} $line]} {
    set section whole
  } elseif {[regexp {^Found \d+ partially} $line]} {
    set section partial
  } elseif {[regexp {^ (\S.*)$} $line -> name]} {
    set pin [sta::find_pin $name]
    if {$pin eq "NULL" || $pin eq ""} {
      stop "annotation report names $name, which is not a pin"
    }
    if {$section eq "partial"} {
      lappend partial $name
      continue
    }
    set loads 0
    set connected [$pin connected_pin_iterator]
    while {[$connected has_next]} {
      if {[[$connected next] is_load]} {
        incr loads
      }
    }
    $connected finish
    if {$loads} {
      lappend unannotated $name
    } else {
      incr no_load
    }
  } elseif {[regexp {^  \S} $line] && $section eq "partial"} {
    continue
  } elseif {[string trim $line] ne ""} {
    stop "unparsed annotation line: $line"
  }
}
puts "$script_name: [llength $unannotated] unannotated and [llength $partial] partially annotated drivers\
  ($no_load drivers without a load left out)"
if {[llength $unannotated] || [llength $partial]} {
  set report [open $out_dir/${mode}_$corner.annotation w]
  puts $report $annotation
  close $report
  foreach name [lrange [concat $unannotated $partial] 0 9] {
    puts "  $name"
  }
  stop "parasitics incomplete, see $out_dir/${mode}_$corner.annotation"
}

# Constraints of the mode, against the built clock tree
set ::clock_tree_built 1
read_clean "$sdc" read_sdc $sdc
set_propagated_clock [all_clocks]

# Uncertainty from the locked limits and the sign-off's derates, 5% and 10% on the SRAMs,
# which have a typical view alone. They restate what the SDC sets, so that the flat run
# follows the limits whatever the SDC holds.
set entries [exec python3 -c {
import sys, tomllib
limits = tomllib.load(open(sys.argv[1], "rb"))
for entry in limits["timing"]["clock"]:
    if sys.argv[2] in entry.get("modes", [sys.argv[2]]):
        names = entry["name"] if isinstance(entry["name"], list) else [entry["name"]]
        hold, setup = entry["uncertainty_ns"]
        print(" ".join(names), "|", hold * 1000, setup * 1000)
} $limits_file $mode]
foreach clock [all_clocks] {
  set name [get_name $clock]
  set found 0
  foreach entry [split $entries "\n"] {
    lassign [split $entry |] patterns values
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lassign $values hold_ps setup_ps
        set_clock_uncertainty -setup $setup_ps $clock
        set_clock_uncertainty -hold $hold_ps $clock
        puts "$script_name: $name uncertainty $setup_ps ps setup, $hold_ps ps hold"
        set found 1
        break
      }
    }
    if {$found} {
      break
    }
  }
  if {!$found} {
    stop "no uncertainty for clock $name in mode $mode in $limits_file"
  }
}
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set sram_cells [get_lib_cells {*/fakeram_256x64 */fakeram_256x128}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

# Worst slack, total negative slack and failing endpoints
progress "constraints read"
set wns [expr {[sta::worst_slack_cmd $delay] * 1e12}]
set tns [expr {[sta::total_negative_slack_cmd $delay] * 1e12}]
set violations [sta::endpoint_violation_count $delay]

# Worst ten endpoints, read at once, as a later search frees the paths
set rows {}
foreach path_end [find_timing_paths -path_delay $delay -group_path_count 10 -endpoint_path_count 1 -sort_by_slack] {
  set path [$path_end path]
  lappend rows [format "%9.1f  %-60s %s" [expr {[$path_end slack] * 1e12}] [get_full_name [$path_end pin]] \
    [get_full_name [[$path start_path] pin]]]
}
if {![llength $rows]} {
  stop "no constrained $check path"
}

progress "timed"

sta::redirect_string_begin
check_setup -verbose
set setup_lines [split [string trim [sta::redirect_string_end]] "\n"]
if {[llength $setup_lines] > 40} {
  set setup_lines [concat [lrange $setup_lines 0 39] [list "... [expr {[llength $setup_lines] - 40}] more lines"]]
}

set seconds [expr {[clock seconds] - $start}]
set report [open $out_dir/${mode}_$corner.rpt w]
puts $report "Flat $check timing of fdu_top, mode $mode, corner $corner"
puts $report "Top: $::env(TOP_NETLIST), $::env(TOP_SPEF)"
puts $report "Tile: $::env(TILE_NETLIST), $::env(TILE_SPEF), read into [llength $tiles] copies"
puts $report "Parasitics: every driver with a load annotated, $no_load drivers without a load left out"
puts $report "Constraints: $sdc, with the uncertainty of $limits_file and 5% derates"
puts $report "Run time: $seconds s\n"
puts $report [format "WNS %.1f ps" $wns]
puts $report [format "TNS %.1f ps" $tns]
puts $report "Failing endpoints $violations\n"
puts $report [format "%9s  %-60s %s" slack_ps endpoint startpoint]
puts $report [join [lrange $rows 0 9] "\n"]
puts $report "\ncheck_setup:"
puts $report [expr {[llength $setup_lines] ? [join $setup_lines "\n"] : "clean"}]
puts $report "\nWorst path of each group, the worst group first:"
close $report
report_checks -path_delay $delay -sort_by_slack -group_path_count 1 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 >> $out_dir/${mode}_$corner.rpt

set line [format "FLAT %s %s %s %.1f %.1f %d" $mode $corner $check $wns $tns $violations]
set summary [open $out_dir/${mode}_$corner.line w]
puts $summary $line
close $summary
puts $line
puts "$script_name: $mode $corner took $seconds s"
