# Scan flops for fdu_tile
# None of the tile's flops has an asynchronous reset, so every one has an SDFH twin.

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
set swapped [scan::swap_flops $twins $enable_net]

set plain {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isSequential] && ![string match SDFH* [$master getName]] && ![string match ICG* [$master getName]]} {
    lappend plain "[$inst getName] ([$master getName])"
  }
}
if {[llength $plain]} {
  error "flops without a scan twin: [lrange $plain 0 9]"
}
puts "scan: $swapped flops swapped to SDFH"
