# fdu_tile outline and tracks

set margin $::env(CORE_MARGIN)
set core_right [expr {$margin + $::env(CORE_WIDTH)}]
set core_top [expr {$margin + $::env(CORE_HEIGHT)}]
initialize_floorplan -site $site_name \
  -die_area [list 0 0 [expr {$core_right + $margin}] [expr {$core_top + $margin}]] \
  -core_area [list $margin $margin $core_right $core_top]

source $platform_dir/openRoad/make_tracks.tcl
