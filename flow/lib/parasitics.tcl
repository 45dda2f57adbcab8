# Extracted parasitics, annotated at each corner

# The kit has one set of extraction rules, so one SPEF serves both corners. It is read
# for each corner by name, as a single read leaves the fast corner on estimates.
proc extract_and_annotate {spef} {
  global platform_dir
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $spef
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
}
