# Broadcast registers of the top: the column register clones, the registers that feed them, and their fanout
# Run from the project root in openroad, as flow/flat.mk does (make clone-list):
#   ODB=build/flow_top/final.odb CLONE_LIST=... SRAM_LIBS=... VT_LIST=... openroad -exit scripts/clone_list.tcl

proc stop {message} {
  puts "clone_list: $message"
  exit 1
}

foreach name {ODB CLONE_LIST SRAM_LIBS VT_LIST} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    stop "$name is not set"
  }
}
set odb $::env(ODB)
set sram_libs $::env(SRAM_LIBS)
foreach file [concat $odb $sram_libs] {
  if {![file readable $file]} {
    stop "missing $file"
  }
}

# The tiles stay without a timing view here: the fan-in search ends at their pins.
source flow/lib/platform.tcl
suppress_message STA 1111
suppress_message STA 1212
foreach lib [concat [liberty_files SS] $sram_libs] {
  read_liberty $lib
}
read_db $odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set columns 6
set broadcast {tile_rst_n_q valid_q value_q factor_q owner_q entry_q scale_q clear_q read_en_q read_entry_q}
set column_pattern [format {^u_column(\d)\.(%s)(\\?\[\d+\\?\])?(\$.*)?$} [join $broadcast |]]

source scripts/fanout.tcl

# Column register clones, by register bit and column
set clone_cells {}
foreach inst [$block getInsts] {
  if {[regexp $column_pattern [$inst getName] -> column register bit]} {
    set bit [string map {\\ ""} $bit]
    dict lappend copies $register$bit [list $column $inst]
    lappend clone_cells $inst
  }
}
if {![llength $clone_cells]} {
  stop "no column register matches $column_pattern"
}
dict for {key found} $copies {
  set seen [lsort -integer [lmap copy $found {lindex $copy 0}]]
  if {$seen ne {0 1 2 3 4 5}} {
    stop "$key has copies in columns {$seen}, expected one in each of the $columns"
  }
}

# Registers that feed the clones' data pins. The factor data comes from the density SRAMs
# through the element select, so only its selects appear here.
set sources {}
foreach inst $clone_cells {
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] in {CLK SE SI}} {
      continue
    }
    set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    foreach start [get_fanin -to $pin -startpoints_only -flat] {
      if {[get_property $start is_register_clock]} {
        set source [sta::sta_to_db_inst [$start instance]]
        if {![[$source getMaster] isBlock]} {
          dict set sources [$source getName] $source
        }
      }
    }
  }
}

# Fanout and span of each clone, and of the union of its six copies, which one register
# would have driven
dict for {key found} $copies {
  regexp {^(\w+)} $key -> register
  set union {}
  foreach copy $found {
    set inst [lindex $copy 1]
    set copy_sinks {}
    foreach iterm [output_iterms $inst] {
      lappend copy_sinks {*}[sinks $iterm]
    }
    dict lappend fanout($register) copy [llength $copy_sinks]
    lassign [span $copy_sinks] width height
    dict lappend fanout($register) width $width
    dict lappend fanout($register) height $height
    lappend union {*}$copy_sinks
  }
  dict lappend fanout($register) unshared [llength [lsort -unique -index 0 $union]]
  lassign [span $union] width height
  dict lappend fanout($register) unshared_width $width
  dict lappend fanout($register) unshared_height $height
  incr bits($register)
}

set source_groups {}
foreach name [lsort -dictionary [dict keys $sources]] {
  set inst [dict get $sources $name]
  regsub -all {\\?\[\d+\\?\]} $name {} register
  regsub {\$.*$} $register {} register
  if {$register ni $source_groups} {
    lappend source_groups $register
  }
  foreach iterm [output_iterms $inst] {
    set driven [sinks $iterm]
    dict lappend source_fanout($register) copy [llength $driven]
    lassign [span $driven] width height
    dict lappend source_fanout($register) width $width
    dict lappend source_fanout($register) height $height
  }
  incr source_bits($register)
}


set table [open $::env(CLONE_LIST) w]
puts $table "Broadcast registers of fdu_top and their fanout (scripts/clone_list.tcl)"
puts $table "Database: $odb"
puts $table "Fanout counts sinks through buffers and inverters, scan pins aside. Spans are the sinks' bounding box"
puts $table "in um, the largest over the bits. Unshared is the union of the $columns copies, which one register would drive.\n"
set format "%-34s %5s %6s %9s %9s %15s %15s"
puts $table [format $format register bits copies fanout unshared span_um unshared_span_um]
foreach register $broadcast {
  if {![info exists fanout($register)]} {
    stop "no column copy of $register"
  }
  set values $fanout($register)
  puts $table [format $format "u_column*.$register" $bits($register) $columns [range [dict get $values copy]] \
    [range [dict get $values unshared]] \
    [format "%.1f x %.1f" [tcl::mathfunc::max {*}[dict get $values width]] [tcl::mathfunc::max {*}[dict get $values height]]] \
    [format "%.1f x %.1f" [tcl::mathfunc::max {*}[dict get $values unshared_width]] \
      [tcl::mathfunc::max {*}[dict get $values unshared_height]]]]
}
puts $table "\nRegisters that feed the column registers, one copy each"
foreach register $source_groups {
  set values $source_fanout($register)
  puts $table [format $format $register $source_bits($register) 1 [range [dict get $values copy]] - \
    [format "%.1f x %.1f" [tcl::mathfunc::max {*}[dict get $values width]] [tcl::mathfunc::max {*}[dict get $values height]]] -]
}
close $table
puts "clone_list: [llength $clone_cells] column registers, [dict size $sources] feeding registers"
