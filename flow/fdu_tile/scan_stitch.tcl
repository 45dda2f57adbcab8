# Scan chains of fdu_tile, stitched by location
# The tile has one clock, so chains are cut only by place: the flops are split
# into SCAN_CHAINS vertical stripes of equal count, west to east, and chain k
# runs up and down stripe k from scan_in[k] to scan_out[k].

set flops {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    lappend flops [list $inst $x]
  }
}
set flops [lsort -integer -index 1 $flops]

set chains $::env(SCAN_CHAINS)
set count [llength $flops]
set length [expr {($count + $chains - 1) / $chains}]
if {$length > $::env(SCAN_MAX_LENGTH)} {
  error "scan: $count flops give chains of $length, over $::env(SCAN_MAX_LENGTH)"
}

for {set k 0} {$k < $chains} {incr k} {
  set stripe {}
  foreach entry [lrange $flops [expr {$k * $length}] [expr {($k + 1) * $length - 1}]] {
    lappend stripe [lindex $entry 0]
  }
  set chain [scan::order_by_location $stripe 1.08]
  scan::stitch $chain "scan_in\[$k\]" "scan_out\[$k\]"
  puts "scan: chain $k has [llength $chain] flops"
}
