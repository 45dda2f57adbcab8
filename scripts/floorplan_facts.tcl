# Facts of a placed database for check_floorplan.py, one per line
# Run as: openroad -no_init -exit scripts/floorplan_facts.tcl, with FACTS_ODB and FACTS_OUT set

read_db $::env(FACTS_ODB)
set facts [open $::env(FACTS_OUT) w]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc um {value} {
  global dbu
  return [format %.3f [expr {double($value) / $dbu}]]
}

proc box_um {box} {
  return "[um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]"
}

# Outline
puts $facts "die [box_um [$block getDieArea]]"
puts $facts "core [box_um [$block getCoreArea]]"

# Pins
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      puts $facts "pin [$bterm getName] [$bterm getSigType] [[$box getTechLayer] getName] [box_um $box]"
    }
  }
}

# Instances: class, master, orientation, status, box
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set class [expr {[$master isBlock] ? "macro" : [$master getType]}]
  puts $facts "inst [$inst getName] $class [$master getName] [$inst getOrient] [$inst getPlacementStatus] [box_um [$inst getBBox]]"
}

# Supply pins left off their nets
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      puts $facts "floating_supply [$inst getName] [[$iterm getMTerm] getName]"
    }
  }
}

# Blockages
foreach blockage [$block getBlockages] {
  puts $facts "placement_blockage [box_um [$blockage getBBox]]"
}
foreach obstruction [$block getObstructions] {
  puts $facts "routing_blockage [[[$obstruction getBBox] getTechLayer] getName] [box_um [$obstruction getBBox]]"
}

# Signal wiring by layer
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire isVia]} {
          continue
        }
        puts $facts "supply_wire [$net getName] [[$wire getTechLayer] getName]"
      }
    }
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set layers {}
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$op in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT]} {
      dict set layers [[$decoder getLayer] getName] 1
    }
  }
  foreach layer [dict keys $layers] {
    puts $facts "signal_wire [$net getName] $layer"
  }
}

# Scan chains, traced from each input port through SI pins, buffers and inverters
proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# The nearest SI pin or output port behind a net, as {flop NAME} or {port NAME}
proc next_hop {net} {
  set level [list $net]
  for {set depth 0} {$depth < 8 && [llength $level]} {incr depth} {
    set deeper {}
    foreach current $level {
      foreach iterm [$current getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SI"} {
          return [list flop [$iterm getInst]]
        }
      }
      foreach bterm [$current getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} {
          return [list port $bterm]
        }
      }
      foreach iterm [$current getITerms] {
        set master [[$iterm getInst] getMaster]
        if {[$iterm isInputSignal] && [regexp {^(BUF|INV|HB)} [$master getName]]} {
          set out [output_net [$iterm getInst]]
          if {$out ne "NULL"} {
            lappend deeper $out
          }
        }
      }
    }
    set level $deeper
  }
  return {none {}}
}

foreach bterm [$block getBTerms] {
  if {![string match scan_in* [$bterm getName]]} {
    continue
  }
  set net [$bterm getNet]
  set flops {}
  set end none
  while {$net ne "NULL" && [llength $flops] < 100000} {
    lassign [next_hop $net] kind object
    if {$kind eq "flop"} {
      lappend flops [$object getName]
      set net [output_net $object]
    } else {
      if {$kind eq "port"} {
        set end [$object getName]
      }
      break
    }
  }
  puts $facts "chain [$bterm getName] $end [llength $flops] [llength [lsort -unique $flops]] [join $flops ,]"
}

close $facts
