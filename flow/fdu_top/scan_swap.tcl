# Scan flops for fdu_top
# The reset synchronizers keep their asynchronous-reset flops, which have no scan twin; they
# are known by the reset port on RESETN. The head and tail registers of the chains through the
# tiles (SCAN_PLAIN_FLOPS) shift through D and stay plain. Every other flop is swapped, the
# first stages of the crossing's synchronizers too.

set twins {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set name [$master getName]
    if {[regexp {^DFFHQN(x[0-9]+)_(ASAP7_75t_[A-Z]+)$} $name -> drive suffix]} {
      dict set twins $name SDFH${drive}_$suffix
    }
  }
}

set enable_net [[[ord::get_db_block] findBTerm scan_en] getNet]
set swapped [scan::swap_flops $twins $enable_net $::env(SCAN_PLAIN_FLOPS)]

set kept {}
set ends {}
set plain {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] getType] ne "CORE" || ![[$inst getMaster] isSequential]
      || [string match SDFH* $master] || [string match ICG* $master]} {
    continue
  }
  if {[regexp $::env(SCAN_PLAIN_FLOPS) [$inst getName]]} {
    lappend ends [$inst getName]
    continue
  }
  set reset_net NULL
  if {[string match DFFASR* $master]} {
    set reset_net [[$inst findITerm RESETN] getNet]
  }
  if {$reset_net ne "NULL" && [llength [$reset_net getBTerms]]} {
    lappend kept [$inst getName]
  } else {
    lappend plain "[$inst getName] ($master)"
  }
}
if {[llength $plain]} {
  error "flops without a scan twin: [lrange $plain 0 9]"
}
if {[llength $ends] != $::env(SCAN_TILE_CHAINS) * 2} {
  error "scan: [llength $ends] head and tail registers, expected [expr {$::env(SCAN_TILE_CHAINS) * 2}]"
}
puts "scan: $swapped flops swapped to SDFH, [llength $kept] reset synchronizer flops and [llength $ends] head and tail registers kept"
