# Synthesis of one block, run as: yosys -c flow/lib/synth.tcl
yosys -import
source $::env(FLOW_LIB)/platform.tcl

set out $::env(STAGE_DIR)
file mkdir $out/lib

# Slow-corner Liberty
# ABC reads no compressed Liberty, so the kit's files are unpacked into the build folder.
set slow_libs {}
foreach lib [liberty_files SS $::env(SYNTH_VT)] {
  set plain $out/lib/[file rootname [file tail $lib]]
  if {[file extension $lib] eq ".gz"} {
    exec gzip -dc $lib > $plain
  } else {
    file copy -force $lib $plain
  }
  lappend slow_libs $plain
}
set seq_lib [lsearch -inline $slow_libs *SEQ_[lindex $::env(SYNTH_VT) 0]_*]

foreach lib [liberty_files SS] {
  read_liberty -lib -ignore_miss_func $lib
}

# Design
read_slang --keep-hierarchy --top $::env(DESIGN) {*}$::env(RTL_DEFINES) {*}$::env(RTL_FILES)
hierarchy -check -top $::env(DESIGN)

# Kept modules are mapped by ABC on their own, so their structure is timed against
# their own depth and not relaxed to the slowest cone of the block.
foreach module $::env(SYNTH_KEEP_MODULES) {
  setattr -mod -set keep_hierarchy 1 $module "${module}\$*"
}

# Generic synthesis
# The clock gate wrapper is flattened, and its ICG instance passes through as a kit cell.
synth -top $::env(DESIGN) -flatten -run :fine
opt -purge
synth -top $::env(DESIGN) -run fine:check {*}$::env(SYNTH_ARGS)

chformal -remove
delete t:\$print

# Registers keep their RTL names for equivalence and for the flow's queries
yosys rename -wire t:*DFF*
opt -purge

# Mapping
set dont_use_args {}
foreach cell $::env(DONT_USE_CELLS) {
  lappend dont_use_args -dont_use $cell
}
dfflibmap -liberty $seq_lib {*}$dont_use_args
opt

set abc_libs {}
foreach lib $slow_libs {
  lappend abc_libs -liberty $lib
}
set constraints [open $out/abc.constr w]
puts $constraints "set_driving_cell $::env(SYNTH_DRIVER)"
puts $constraints "set_load $::env(SYNTH_LOAD_FF)"
close $constraints
abc -script $::env(FLOW_HOME)/scripts/abc_speed.script {*}$abc_libs {*}$dont_use_args \
  -constr $out/abc.constr

setundef -zero
splitnets
opt_clean -purge

# Ties, one cell per constant bit so that the scan stitch can free each output
hilomap -hicell {*}$::env(TIEHI_CELL) -locell {*}$::env(TIELO_CELL)
insbuf -buf {*}$::env(SYNTH_BUFFER)

# Reports and netlist
tee -o $out/check.rpt check -assert -mapped
set stat_libs {}
foreach lib [liberty_files SS] {
  lappend stat_libs -liberty $lib
}
tee -o $out/stat.rpt stat {*}$stat_libs
write_verilog -noattr -noexpr -nohex -nodec $out/$::env(DESIGN).v
