# Timing on the extracted routes
# The extraction's parasitics are read back for each corner: left to the
# extraction alone, the timer annotated no corner of its own. The
# constraints are read again on the annotated clocks for the port budgets.
proc read_extraction {spef} {
  global platform sdc_file
  set_propagated_clock [all_clocks]
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $spef
  foreach corner {slow typical fast} {
    read_spef -corner $corner $spef
  }
  set ::clock_tree_built 1
  read_constraints $sdc_file
}
