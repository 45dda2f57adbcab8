# ASAP7 views, read in place from the installed kit

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set site_name asap7sc7p5t

# Threshold flavours in use. RVT is always loaded, for the clock gates and the boundary drivers.
set flavours [lsort -unique [concat $::env(VT_LIST) RVT]]

proc flavour_tag {flavour} {
  return [string map {VT ""} $flavour]
}

proc cell_lefs {} {
  global platform_dir flavours
  set lefs {}
  foreach flavour $flavours {
    lappend lefs $platform_dir/lef/asap7sc7p5t_28_[flavour_tag $flavour]_1x_220121a.lef
  }
  return $lefs
}

# Liberty of one corner (SS, TT or FF) for the given flavours
proc liberty_files {corner {names {}}} {
  global platform_dir flavours
  if {$names eq ""} {
    set names $flavours
  }
  set dir $platform_dir/lib/NLDM
  set files {}
  foreach flavour $names {
    foreach group {AO INVBUF OA SIMPLE} {
      lappend files [lindex [lsort [glob $dir/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_2*.lib.gz]] 0]
    }
    lappend files $dir/asap7sc7p5t_SEQ_${flavour}_${corner}_nldm_220123.lib
  }
  return $files
}
