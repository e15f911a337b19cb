# Threshold-swap ECO on the routed database of frontage_ipf

source flow/common.tcl
source flow/corners.tcl
source flow/extraction.tcl

read_corner_libraries
read_db $build/5_route.odb
read_constraints $sdc_file

set block [ord::get_db_block]
set dbu [$block getDefUnits]
separate_instance_names

# Timing on the extracted routes
# The extraction drops the router's patches from this session's database,
# so the swaps are written to a list and made on the routed database in a
# session of their own (flow/eco_apply.tcl).
read_extraction $build/5_eco.spef
set before [summary_lines]

# Only threshold swaps
# The L, R and SL flavours of a cell differ only in their implants, so a
# swap keeps every wire and the extraction stays valid. Inserted buffers
# would need the router again: after 135 nets changed on this database, its
# first iteration counted 2.2 million violations over the whole block at 40%
# and needed more memory than the machine has, so the ECO inserts nothing.
set swaps {}

hold_test_pins
for {set round 0} {$round < 8} {incr round} {
  set count [swap_setup_paths 0.24]
  puts "Setup swaps, round $round: $count cells"
  if {$count == 0} {
    break
  }
}

# Hold is not swapped here. A hold pass that swapped LVT and SLVT cells to
# RVT on missing paths, with the test pins free, stopped the timer with an
# assertion (TableBlock index) after the setup swaps, so hold misses are
# left to the reports.

# Reports on the same extraction
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/eco_electrical.rpt
set summary [open $reports/eco.rpt w]
foreach {heading lines} [list "Before the ECO" $before "After the ECO" [concat [summary_lines] \
    [list "Cells swapped: [llength $swaps]"]]] {
  foreach channel [list stdout $summary] {
    puts $channel $heading
    foreach line $lines {
      puts $channel "  $line"
    }
  }
}
close $summary

set channel [open $build/5_eco_swaps.txt w]
foreach swap $swaps {
  puts $channel $swap
}
close $channel
exec openroad -exit -no_splash -threads 1 flow/eco_apply.tcl >@ stdout 2>@ stderr
