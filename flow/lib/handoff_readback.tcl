# Read-back of hand-off views: READBACK_LEFS with the kit's technology LEF, or one Liberty,
# READBACK_LIBERTY, which must hold the cell READBACK_CELL
source $::env(FLOW_LIB)/platform.tcl

if {[info exists ::env(READBACK_LIBERTY)]} {
  set liberty $::env(READBACK_LIBERTY)
  set cell $::env(READBACK_CELL)
  read_liberty $liberty
  set found [get_lib_cells -quiet */$cell]
  if {[llength $found] != 1} {
    error "$liberty has [llength $found] cells named $cell"
  }
  set pins [llength [get_lib_pins -quiet */$cell/*]]
  if {$pins == 0} {
    error "$liberty: $cell has no pins"
  }
  puts "readback: $liberty, cell $cell with $pins pins"
  exit
}

read_lef $tech_lef
foreach lef $::env(READBACK_LEFS) {
  read_lef $lef
  set cell [file rootname [file tail $lef]]
  set master [[ord::get_db] findMaster $cell]
  if {$master eq "NULL"} {
    error "$lef has no macro $cell"
  }
  set pins [llength [$master getMTerms]]
  if {$pins == 0} {
    error "$lef: $cell has no pins"
  }
  set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
  set size [format "%.3f x %.3f um" [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
  puts "readback: $lef, macro $cell with $pins pins, $size"
}
