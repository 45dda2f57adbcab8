# Views of the placed tile for the top, one corner a session (VIEW_CORNER is SS, TT or FF)
#
# The tile's clock is still ideal here, so the Liberty has no insertion delay and the
# top balances nothing against it until the tile's own views replace these.
source $::env(FLOW_LIB)/platform.tcl

set corner $::env(VIEW_CORNER)
set out $::env(TILE_VIEWS_PLACED)
set source_dir $::env(TILE_BUILD_DIR)
set name $::env(TILE_MASTER)
file mkdir $out

suppress_message STA 1111
suppress_message STA 1212
read_lef $tech_lef
foreach lef [cell_lefs] {
  read_lef $lef
}
foreach lib [liberty_files $corner] {
  read_liberty $lib
}
read_db $source_dir/placed.odb

# Tile constraints without the boundary driver
# write_timing_model adds the clock port's driving cell to every arc, which would make the
# top read the tile's hold better than it is.
set sdc_copies {}
foreach sdc $::env(TILE_SDC_FILES) {
  set channel [open $sdc]
  set lines [split [read $channel] \n]
  close $channel
  set kept [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\s}]
  if {[llength $kept] == [llength $lines]} {
    error "tile views: $sdc has no set_driving_cell to leave out"
  }
  set copy $out/[file rootname [file tail $sdc]]_[string tolower $corner].sdc
  set channel [open $copy w]
  puts $channel [join $kept \n]
  close $channel
  read_sdc $copy
}

# The tile's functional mode holds scan_en low, which would leave the views without the scan
# arcs, so it is released: the top's shift mode times the chains through the tiles with them.
unset_case_analysis [get_ports scan_en]

# Wires from placement
source $platform_dir/setRC.tcl
estimate_parasitics -placement

set library ${name}_[string tolower $corner]
write_timing_model -library_name $library -cell_name $name $out/$library.lib.partial
file rename -force $out/$library.lib.partial $out/$library.lib
puts "tile views: $out/$library.lib"

if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $out/$name.lef.partial
  file rename -force $out/$name.lef.partial $out/$name.lef
  puts "tile views: $out/$name.lef"
}
