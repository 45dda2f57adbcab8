# fdu_top static drop of one supply net at the typical corner, fed at the bumps
source [file join [file dirname [info script]] views.tcl]
source [file join [file dirname [info script]] bumps.tcl]

set stage $::env(IR_STAGE)
set out $stage_dir/ir_$stage
file mkdir $out

# Typical views alone
read_lef $tech_lef
foreach lef [concat [cell_lefs] $::env(MACRO_LEFS)] {
  read_lef $lef
}
define_corners typical
foreach lib [concat [liberty_files TT] $::env(MACRO_LIBS_TYPICAL)] {
  read_liberty -corner typical $lib
}
read_db $stage_dir/$stage.odb
source $platform_dir/setRC.tcl

# The constraints must be read. Without them the solver drew the SRAMs' current at their
# centres, and the same grid read 1.8% instead of 0.7%.
read_constraints

# The platform gives M8 and M9 no resistance, which stops the solver.
set_layer_rc -layer M8 -resistance 0.01
set_layer_rc -layer M9 -resistance 0.01

# Instance power
# Each tile counts with its estimate until it has its own workload power. Cells take their
# power at the typical corner under the constraints' clocks, and count nothing while unplaced.
set macro_mw [dict create \
  $::env(DENSITY_MASTER) $::env(DENSITY_POWER_MW) \
  $::env(BUFFER_MASTER) $::env(BUFFER_POWER_MW) \
  $::env(TILE_MASTER) $::env(TILE_POWER_MW)]
set macro_total 0.0
set unplaced 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict exists $macro_mw $master]} {
    set mw [dict get $macro_mw $master]
    set_pdnsim_inst_power -inst [$inst getName] -power [expr {$mw * 1e-3}] -corner typical
    set macro_total [expr {$macro_total + $mw}]
  } elseif {![$inst isPlaced]} {
    set_pdnsim_inst_power -inst [$inst getName] -power 0.0 -corner typical
    incr unplaced
  }
}
puts [format "Macros %.1f mW; %d unplaced cells count nothing" $macro_total $unplaced]
if {$unplaced == 0} {
  estimate_parasitics -placement
}

# Bumps, one pad-sized source each
# One net a session: a second solve in the same session came out as noise.
set net $::env(IR_NET)
set sources $out/$net.vsrc
set channel [open $sources w]
foreach site [bump_sites] {
  lassign $site site_net x y
  if {$site_net eq $net} {
    puts $channel [format "%.3f,%.3f,%.1f,%.2f" $x $y $::env(BUMP_PAD_UM) $::env(SUPPLY_V)]
  }
}
close $channel

analyze_power_grid -net $net -corner typical -vsrc $sources \
  -voltage_file $out/$net.voltage.csv -error_file $out/$net.errors.rpt
