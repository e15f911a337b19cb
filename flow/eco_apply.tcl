# Threshold swaps of the ECO, made on the routed database

source flow/common.tcl
source flow/extraction.tcl

read_db $build/5_route.odb
set db [ord::get_db]
set block [ord::get_db_block]
separate_instance_names

set channel [open $build/5_eco_swaps.txt]
set count 0
while {[gets $channel line] >= 0} {
  lassign $line name target
  set inst [$block findInst $name]
  if {$inst == "NULL"} {
    set inst [$block findInst [string map {\[ \\[ \] \\]} $name]]
  }
  set master [$db findMaster $target]
  if {$inst == "NULL" || $master == "NULL"} {
    error "ECO swap $name to $target: no such instance or cell"
  }
  $inst swapMaster $master
  incr count
}
close $channel
puts "Cells swapped: $count"

check_placement -verbose
connect_supplies
check_supplies
write_db $build/5_eco.odb
