# Clock arrival by group on a database of the tree stage or later, with
# placement parasitics, at the slow corner

source flow/common.tcl
source flow/corners.tcl
source flow/clock_groups.tcl

read_corner_libraries
read_db $::env(CLOCK_DB)
read_constraints $sdc_file
source $platform/setRC.tcl
set_wire_rc -clock -layer M5

set_propagated_clock [all_clocks]
estimate_parasitics -placement
set ::clock_tree_built 1
read_constraints $sdc_file

foreach line [clock_group_lines] {
  puts $line
}
