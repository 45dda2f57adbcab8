# Hand-off views of fdu_top, one a session: VIEW is abstract, SS or FF
#
# The Liberty follows flow/lib/views.tcl, with the SRAMs and the tile read as macros. Each
# corner has a session of its own, for the clock-to-output reason given there.
source $::env(FLOW_LIB)/platform.tcl

set view $::env(VIEW)
set build_dir $::env(VIEW_BUILD_DIR)
set views_dir $::env(VIEW_DIR)
set name fdu_top
file mkdir $views_dir

suppress_message STA 1111
suppress_message STA 1212
read_lef $tech_lef
foreach lef [concat [cell_lefs] $::env(VIEW_MACRO_LEFS)] {
  read_lef $lef
}

# Abstract
if {$view eq "abstract"} {
  read_db $build_dir/final.odb
  write_abstract_lef -bloat_occupied_layers $views_dir/$name.lef.partial
  file rename -force $views_dir/$name.lef.partial $views_dir/$name.lef
  puts "views: $views_dir/$name.lef"
  exit
}

set corner $view
foreach lib [concat [liberty_files $corner] $::env(VIEW_MACRO_LIBS)] {
  read_liberty $lib
}
read_db $build_dir/final.odb

# Constraints without the boundary driver
set ::clock_tree_built 1
read_spef $build_dir/final.spef
foreach sdc $::env(VIEW_SDC_FILES) {
  set channel [open $sdc]
  set lines [split [read $channel] \n]
  close $channel
  set kept [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\s}]
  if {[llength $kept] == [llength $lines]} {
    error "views: $sdc has no set_driving_cell to leave out"
  }
  set copy $views_dir/[file rootname [file tail $sdc]]_views_[string tolower $corner].sdc
  set channel [open $copy w]
  puts $channel [join $kept \n]
  close $channel
  read_sdc $copy
}
set_propagated_clock [all_clocks]

# The functional mode holds scan_en low; released, the model keeps the scan arcs.
foreach port $::env(VIEW_RELEASED_PORTS) {
  unset_case_analysis [get_ports $port]
}
read_spef $build_dir/final.spef

set library ${name}_[string tolower $corner]
write_timing_model -library_name $library -cell_name $name $views_dir/$library.lib.partial
file rename -force $views_dir/$library.lib.partial $views_dir/$library.lib
puts "views: $views_dir/$library.lib"
