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

# Instance names
# A SPEF node is named net:index and a pin instance:pin, so an instance that
# has the name of a net makes that net's nodes read as pins of the instance,
# and the net is left partly annotated. insert_buffer numbers its buffer and
# its net alike, which gave the tree's root buffers the names of their output
# nets. Such instances get the suffix _cell before the routes are extracted.
proc separate_instance_names {} {
  set block [ord::get_db_block]
  set renamed 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$block findNet $name] == "NULL"} {
      continue
    }
    set new ${name}_cell
    if {[$block findInst $new] != "NULL" || [$block findNet $new] != "NULL" || ![$inst rename $new]} {
      error "instance $name shares its name with a net and cannot be renamed to $new"
    }
    puts "Instance $name renamed $new: a net has its name"
    incr renamed
  }
  return $renamed
}
