# fdu_tile clock tree

clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_L -buf_list $::env(CTS_BUFFERS) -sink_clustering_enable
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Ungated registers ahead of the gated ones
# The builder levels the ungated registers with the clock gates' subtrees through a chain of
# delay buffers, which lands them a little late. The ungated merge select registers launch the
# accumulate path, which has no other slack, so buffers are taken out of that chain as long
# as the ungated registers then clock at most 25 ps ahead of the gated ones. That keeps
# them within the 30 ps that port paths allow around the mean arrival.
set max_lead_ps 25

proc clock_driver {iterm} {
  foreach other [[$iterm getNet] getITerms] {
    if {[$other isOutputSignal]} {
      return [$other getInst]
    }
  }
  return NULL
}

# Registers split by whether a clock gate lies on their clock path
proc register_clock_pins {} {
  set gated {}
  set ungated {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [string match ICG* [$master getName]]} {
      continue
    }
    set behind_gate 0
    set driver [clock_driver [$inst findITerm CLK]]
    while {$driver ne "NULL"} {
      if {[string match ICG* [[$driver getMaster] getName]]} {
        set behind_gate 1
        break
      }
      set driver [clock_driver [$driver findITerm A]]
    }
    if {$behind_gate} {
      lappend gated $inst
    } else {
      lappend ungated $inst
    }
  }
  return [list $gated $ungated]
}

proc mean_arrival {registers} {
  set sum 0.0
  foreach inst $registers {
    set sum [expr {$sum + [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]}]
  }
  return [expr {$sum / max(1, [llength $registers])}]
}

# Delay buffers on the clock path of one ungated register, root first; the last one is taken out first
proc ungated_delay_chain {register} {
  set chain {}
  set driver [clock_driver [$register findITerm CLK]]
  while {$driver ne "NULL"} {
    if {[string match delaybuf_* [$driver getName]]} {
      set chain [linsert $chain 0 $driver]
    }
    set driver [clock_driver [$driver findITerm A]]
  }
  return $chain
}

proc bypass_buffer {buffer} {
  set input [[$buffer findITerm A] getNet]
  set output [[$buffer findITerm Y] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] ne $buffer} {
      $iterm disconnect
      $iterm connect $input
    }
  }
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $output
}

proc buffer_delay {buffer} {
  set name [$buffer getName]
  return [expr {[get_property [get_pins $name/Y] arrival_max_rise] - [get_property [get_pins $name/A] arrival_max_rise]}]
}

lassign [register_clock_pins] gated ungated
if {[llength $ungated]} {
  set chain [ungated_delay_chain [lindex $ungated 0]]
  while 1 {
    set lead [expr {[mean_arrival $gated] - [mean_arrival $ungated]}]
    puts [format "cts: ungated registers lead by %.1f ps, %d delay buffers left" $lead [llength $chain]]
    if {![llength $chain] || $lead + [buffer_delay [lindex $chain end]] > $max_lead_ps} {
      break
    }
    bypass_buffer [lindex $chain end]
    set chain [lrange $chain 0 end-1]
    estimate_parasitics -placement
  }
}

# An ungated register that the lead leaves short at its input, and that has room on its
# outputs, gets its lead back through one buffer on its own clock pin.
set delayed 0
foreach inst $ungated {
  set name [$inst getName]
  set input_slack [get_property [get_pins $name/D] slack_max]
  set output_slack [get_property [get_pins $name/QN] slack_max]
  if {$input_slack < 0 && $output_slack > $max_lead_ps + 30} {
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins [get_pins $name/CLK] -buffer_name clock_delay_$delayed
    incr delayed
    puts "cts: clock of $name delayed, setup slack [format %.1f $input_slack] ps at D"
  }
}
estimate_parasitics -placement

repair_clock_nets

# Scan enable tree
# scan_en reaches every flop and clock gate, and its chain of repair buffers missed the
# flops' setup by 43 ps once the tree was in. It is rebuilt as a balanced tree behind
# the port buffer.
source $::env(FLOW_LIB)/fanout_tree.tcl
set port_net [[[ord::get_db_block] findBTerm scan_en] getNet]
set port_buffer [[lindex [$port_net getITerms] 0] getInst]
set scan_enable [[$port_buffer findITerm Y] getNet]
set removed [fanout_tree::remove_old_buffers $scan_enable]
set added [fanout_tree::build $scan_enable BUFx12f_ASAP7_75t_L 24 scan_en_tree]
puts "cts: scan enable tree of $added buffers in place of $removed"
detailed_placement
estimate_parasitics -placement
