# Scan flop swap and chain stitch on the database
#
# OpenROAD's scan_replace crashes on ASAP7, so flops are swapped here: each plain
# flop is replaced by a new instance of its scan twin under the same name, with
# the same D, CLK and QN nets.

namespace eval scan {}

# Swap every instance whose master matches a key of twins (e.g. DFFHQNx1_ASAP7_75t_L
# to SDFHx1_ASAP7_75t_L) and tie its scan enable to enable_net. Instances whose names
# match the regular expression keep stay plain. Returns the count.
proc scan::swap_flops {twins enable_net {keep ""}} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set count 0
  foreach inst [$block getInsts] {
    set old_master [$inst getMaster]
    set old_name [$old_master getName]
    if {![dict exists $twins $old_name]} {
      continue
    }
    if {$keep ne "" && [regexp $keep [$inst getName]]} {
      continue
    }
    set new_master [$db findMaster [dict get $twins $old_name]]
    if {$new_master eq "NULL"} {
      error "scan twin [dict get $twins $old_name] of $old_name is not in the libraries"
    }

    set name [$inst getName]
    set nets {}
    foreach term {D CLK QN} {
      dict set nets $term [[$inst findITerm $term] getNet]
    }
    odb::dbInst_destroy $inst

    set twin [odb::dbInst_create $block $new_master $name]
    dict for {term net} $nets {
      if {$net ne "NULL"} {
        [$twin findITerm $term] connect $net
      }
    }
    [$twin findITerm SE] connect $enable_net
    incr count
  }
  return $count
}

# Order the flops along a U through their region: up the west half by rows of
# band um, serpentine, and back down the east half, so that a chain starts and
# ends at the south edge.
proc scan::order_by_location {flops band} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set step [expr {int($band * $dbu)}]
  set places {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    lappend places [list $inst $x $y]
  }
  set places [lsort -integer -index 1 $places]
  set half [expr {[llength $places] / 2}]
  set ordered {}
  foreach side {west east} part [list [lrange $places 0 [expr {$half - 1}]] [lrange $places $half end]] {
    set rows {}
    foreach place $part {
      dict lappend rows [expr {[lindex $place 2] / $step}] $place
    }
    set row_keys [lsort -integer [dict keys $rows]]
    if {$side eq "east"} {
      set row_keys [lreverse $row_keys]
    }
    set turn 0
    foreach key $row_keys {
      set row [lsort -integer -index 1 [dict get $rows $key]]
      if {$turn % 2} {
        set row [lreverse $row]
      }
      foreach place $row {
        lappend ordered [lindex $place 0]
      }
      incr turn
    }
  }
  return $ordered
}

# Chain the flops from scan_in's net to the scan_out port, which is first freed
# from the tie cell that synthesis gave it. SDFH has QN only, so every flop
# inverts the shifted bit.
proc scan::stitch {flops in_port out_port} {
  set block [ord::get_db_block]

  set in_net [[$block findBTerm $in_port] getNet]
  set previous $in_net
  foreach inst $flops {
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block [$inst getName]_scan_qn]
      [$inst findITerm QN] connect $previous
    }
  }

  set out_term [$block findBTerm $out_port]
  set tie_net [$out_term getNet]
  if {$tie_net ne "NULL"} {
    foreach iterm [$tie_net getITerms] {
      set driver [$iterm getInst]
      if {[string match TIE* [[$driver getMaster] getName]]} {
        odb::dbInst_destroy $driver
      } else {
        error "$out_port is driven by [$driver getName], not a tie cell"
      }
    }
    $out_term disconnect
    odb::dbNet_destroy $tie_net
  }
  $out_term connect $previous
}
