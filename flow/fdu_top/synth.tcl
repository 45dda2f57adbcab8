# fdu_top synthesis, run as: yosys -c flow/fdu_top/synth.tcl
yosys -import
source $::env(FLOW_LIB)/platform.tcl

set out $::env(STAGE_DIR)
file mkdir $out/lib

# Slow-corner Liberty
# ABC reads no compressed Liberty and crashes on files that its own read_lib -m has merged,
# so the combinational files are unpacked and joined into one library in the build folder.
set comb_lib $out/lib/combinational_SS.lib
set merged [open $comb_lib w]
set header_done 0
foreach lib [liberty_files SS $::env(SYNTH_VT)] {
  if {[string match *_SEQ_* $lib]} {
    continue
  }
  set text [exec gzip -dc $lib]
  set first_cell [string first "\n  cell (" $text]
  set last_brace [string last "\n\}" $text]
  if {!$header_done} {
    puts $merged [string range $text 0 $first_cell]
    set header_done 1
  }
  puts $merged [string range $text $first_cell+1 $last_brace]
}
puts $merged "\}"
close $merged
set seq_lib [lsearch -inline [liberty_files SS [lindex $::env(SYNTH_VT) 0]] *_SEQ_*]

foreach lib [liberty_files SS] {
  read_liberty -lib -ignore_miss_func $lib
}

# The tiles and SRAMs are macros, known here by their Liberty alone.
foreach lib $::env(MACRO_LIBS) {
  read_liberty -lib $lib
}

# Design
# Assertions are for simulation; the SVA subset that read_slang lacks stops elaboration otherwise.
read_slang --ignore-assertions --top $::env(DESIGN) {*}$::env(RTL_DEFINES) {*}$::env(RTL_FILES)
hierarchy -check -top $::env(DESIGN)

# The column registers are clones with keep on their outputs, which stops them from being
# swept but not from being merged: opt_merge joined the six columns' clear, valid, read and
# reset registers into one that drove all twelve tiles. A keep on the cells stops that.
yosys proc
setattr -set keep 1 w:* a:keep %i %ci1 t:* %i

# Generic synthesis
# These are the steps of Yosys's synth script, with -keepdc on every optimization. Without
# it, registers whose next state is a constant but whose start is undefined became constant
# drivers (the scale bit of lane 2, which never carries a Coulomb term, and the upper bit of
# the issue slot), and the netlist then differed from the RTL until their first load.
flatten
opt_expr -keepdc
opt_clean
opt -nodffe -nosdff -keepdc
fsm
opt -keepdc
wreduce -keepdc
peepopt
opt_clean
alumacc
share
opt -keepdc
memory -nomap
opt_clean -purge
opt -fast -full -keepdc
memory_map
opt -full -keepdc
techmap
opt -fast -keepdc
abc
opt -fast -keepdc
hierarchy -check
stat
check

chformal -remove
delete t:\$print

# Registers keep their RTL names for equivalence and for the flow's queries
yosys rename -wire t:*DFF*
opt -purge -keepdc

# Mapping
set dont_use_args {}
foreach cell $::env(DONT_USE_CELLS) {
  lappend dont_use_args -dont_use $cell
}
dfflibmap -liberty $seq_lib {*}$dont_use_args
opt -keepdc

set constraints [open $out/abc.constr w]
puts $constraints "set_driving_cell $::env(SYNTH_DRIVER)"
puts $constraints "set_load $::env(SYNTH_LOAD_FF)"
close $constraints
abc -script $::env(FLOW_HOME)/scripts/abc_speed.script -liberty $comb_lib {*}$dont_use_args \
  -constr $out/abc.constr -D $::env(CLOCK_PERIOD_PS)

setundef -zero
splitnets
opt_clean -purge

# Ties, one cell per constant bit
hilomap -hicell {*}$::env(TIEHI_CELL) -locell {*}$::env(TIELO_CELL)
insbuf -buf {*}$::env(SYNTH_BUFFER)

# Reports and netlist
tee -o $out/check.rpt check -assert -mapped
tee -o $out/stat.rpt stat -liberty $comb_lib -liberty $seq_lib
write_verilog -noattr -noexpr -nohex -nodec $out/$::env(DESIGN).v
