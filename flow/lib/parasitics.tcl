# Extracted parasitics, annotated at each corner

# The kit has one set of extraction rules, so one SPEF serves both corners. It is read
# for each corner by name, as a single read leaves the fast corner on estimates.
proc extract_and_annotate {spef} {
  global platform_dir
  rename_nets_named_as_instances
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $spef
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
}

# Nets that share a name with an instance
# A SPEF node NAME:N of such a net reads as pin N of the instance NAME, which left 3,559
# drivers partly annotated, so these nets take a suffix before any extraction.
proc rename_nets_named_as_instances {} {
  set block [ord::get_db_block]
  set renamed 0
  foreach net [$block getNets] {
    if {[$block findInst [$net getName]] ne "NULL"} {
      $net rename [$net getName]_net
      incr renamed
    }
  }
  puts "parasitics: $renamed nets renamed that shared an instance's name"
}
