# fdu_top session set-up: the shared views and the macros' own
source $::env(FLOW_LIB)/open.tcl

# Kit cells and macros at the slow and fast corners
# The SRAMs have a typical view alone, which stands in at both corners.
proc read_top_views {} {
  global tech_lef
  read_lef $tech_lef
  foreach lef [cell_lefs] {
    read_lef $lef
  }
  foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
  }

  define_corners slow fast
  foreach lib [concat [liberty_files SS] $::env(MACRO_LIBS_SLOW)] {
    read_liberty -corner slow $lib
  }
  foreach lib [concat [liberty_files FF] $::env(MACRO_LIBS_FAST)] {
    read_liberty -corner fast $lib
  }
}

proc load_top_stage {name} {
  global stage_dir
  read_top_views
  read_db $stage_dir/$name.odb
  set_dont_use_cells
  read_constraints
  set_wire_parasitics
  set_routing_layers_for_block
}

proc tiles {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $::env(TILE_MASTER)} {
      lappend found $inst
    }
  }
  return [lsort -command compare_names $found]
}

proc srams {master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found $inst
    }
  }
  return [lsort -command compare_names $found]
}

proc compare_names {a b} {
  return [string compare [$a getName] [$b getName]]
}

proc um {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}
