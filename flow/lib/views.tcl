# Hand-off views of a block at one corner, run once for each of SS, TT and FF
#
# Each corner has a session of its own: with several loaded, the timing model takes the
# slow corner's clock-to-output at every corner, which hides hold misses at the top.
source $::env(FLOW_LIB)/platform.tcl

set corner $::env(VIEW_CORNER)
set views_dir $::env(BUILD_DIR)/views
set name $::env(DESIGN)

suppress_message STA 1111
suppress_message STA 1212
read_lef $tech_lef
foreach lef [cell_lefs] {
  read_lef $lef
}
foreach lib [liberty_files $corner] {
  read_liberty $lib
}
read_db $::env(BUILD_DIR)/final.odb

# Constraints without the boundary driver
# write_timing_model adds the clock port's driving cell to every arc, which makes the
# top read the tile's hold 23 ps better than it is, so the views are timed without it.
set ::clock_tree_built 1
read_spef $::env(BUILD_DIR)/final.spef
foreach sdc $::env(VIEW_SDC_FILES) {
  set channel [open $sdc]
  set lines [split [read $channel] \n]
  close $channel
  set kept [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\s}]
  if {[llength $kept] == [llength $lines]} {
    error "views: $sdc has no set_driving_cell to leave out"
  }
  set copy $views_dir/[file rootname [file tail $sdc]]_views.sdc
  set channel [open $copy w]
  puts $channel [join $kept \n]
  close $channel
  read_sdc $copy
}
set_propagated_clock [all_clocks]

# Ports that the functional mode holds, released so that the views keep their arcs
foreach port $::env(VIEW_RELEASED_PORTS) {
  unset_case_analysis [get_ports $port]
}

# A load set by the SDC after the SPEF is timed wrongly until the SPEF is read again
read_spef $::env(BUILD_DIR)/final.spef

set library ${name}_[string tolower $corner]
write_timing_model -library_name $library -cell_name $name $views_dir/$library.lib.partial
file rename -force $views_dir/$library.lib.partial $views_dir/$library.lib

# Abstract, once
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $views_dir/$name.lef
}
