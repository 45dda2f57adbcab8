# fdu_top's own scan chains, stitched again along the built clock tree
source $::env(FLOW_LIB)/scan_tree.tcl

set block [ord::get_db_block]
estimate_parasitics -placement

# Chains
# Each keeps its flops and its ports, and only the order and the latches change.
set restitched {0 0 0}
foreach {clock first_chain chains} $::env(SCAN_TOP_CHAINS) {
  for {set k 0} {$k < $chains} {incr k} {
    set index [expr {$first_chain + $k}]
    set in_port "scan_in\[$index\]"
    set flops [scan::chain_flops $in_port]
    lassign [[$block findBTerm $in_port] getFirstPinLocation] found x y
    set order [scan::order_by_tree $flops $x $y $::env(SCAN_LEAF_BAND_UM)]
    set order [scan::clear_ends $order $::env(SCAN_SYNC_FIRST_STAGE)]
    set counts [scan::restitch $in_port "scan_out\[$index\]" $order {slow fast} $::env(SCAN_LOCKUP_PS) \
      $::env(SCAN_LOCKUP_CELL)]
    lassign $counts changed latches removed
    puts "scan: chain $index on $clock, [llength $order] flops, $changed links changed, $latches lock-up latches,\
      $removed link cells removed"
    set restitched [lmap total $restitched count $counts {expr {$total + $count}}]
  }
}
lassign $restitched changed latches removed
puts "scan: restitched along the tree, $changed links changed, $latches lock-up latches, $removed link cells removed"

# The latches stand on their launch flops until here
detailed_placement
estimate_parasitics -placement
