# Repairs after the clock trees of frontage_ipf, at the slow and fast corners

source flow/common.tcl
source flow/corners.tcl
source flow/clock_groups.tcl

read_corner_libraries
read_db $build/4_cts_tree.odb
read_constraints $sdc_file

set block [ord::get_db_block]
set dbu [$block getDefUnits]

source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal M2-M7 -clock M4-M7
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_ASAP7_75t_*}
set_dont_use {SDFH*_ASAP7_75t_R SDFH*_ASAP7_75t_SL}

set channel [open $build/4_cts_tree.txt]
set tree_lines [split [string trim [read $channel]] "\n"]
close $channel

set_propagated_clock [all_clocks]
set ::clock_tree_built 1

# The tree changed since the constraints were read for the port budgets.
estimate_parasitics -placement
read_constraints $sdc_file

report_clocks $reports/cts_tree.rpt

# Electrical repair
# As at placement, the test pins are free for the electrical and the hold
# repair.
free_test_pins
set start [clock seconds]
repair_design -slew_margin 20 -cap_margin 20
puts "Electrical repair: [expr {[clock seconds] - $start}] s"
hold_test_pins

# Setup repair
# Bounded to the worst endpoint of each of 20 passes and without the
# last-gasp phase. With a tenth of the failing endpoints in each pass and
# three corners loaded, the repair ran for over 50 minutes without ending.
set start [clock seconds]
repair_timing -setup -repair_tns 0 -max_passes 20 -skip_last_gasp
puts "Setup repair: [expr {[clock seconds] - $start}] s"

# Setup by threshold swaps
# The swaps keep every footprint. SLVT stays within 22% here, so that the
# ECO keeps two points for the routed database. The estimate is made again
# after each round: one trial read -25.6 ps right after the swaps and
# -52.3 ps once the estimate was made again. In the global-route stage the
# estimate after the swaps stopped with EST-0104 (inconsistent parasitics).
set start [clock seconds]
for {set round 0} {$round < 8} {incr round} {
  set count [swap_setup_paths 0.22]
  estimate_parasitics -placement
  puts "Setup swaps, round $round: $count cells"
  if {$count == 0} {
    break
  }
}
puts "Setup swaps: [llength $swaps] cells, [expr {[clock seconds] - $start}] s"
report_worst_slack -max -digits 1
report_tns -digits 1

# Hold misses by kind of endpoint, before the repair: scan inputs, SRAM
# pins and functional data inputs
proc hold_miss_kinds {} {
  set kinds [dict create scan 0 sram 0 data 0]
  foreach path [find_timing_paths -path_delay min -slack_max 0 -group_path_count 100000 -endpoint_path_count 1] {
    set pin [get_property $path endpoint]
    set cell [get_cells -of_objects $pin]
    if {[string match fakeram* [get_property $cell ref_name]]} {
      dict incr kinds sram
    } elseif {[get_property $pin lib_pin_name] == "SI"} {
      dict incr kinds scan
    } else {
      dict incr kinds data
    }
  }
  return $kinds
}

free_test_pins
set hold_kinds [hold_miss_kinds]
hold_test_pins
puts "Hold misses before repair: $hold_kinds"

# Hold repair
# The fakeram inputs need 50 ps of hold at every corner. The repair aims
# 10 ps past zero, because the global route's parasitics took about 9 ps of
# fast-corner hold back in this block.
free_test_pins
set start [clock seconds]
repair_timing -hold -hold_margin 10
puts "Hold repair: [expr {[clock seconds] - $start}] s"
hold_test_pins

# Legalization
if {[catch {detailed_placement} message]} {
  write_db $build/4_cts_failed.odb
  error $message
}
optimize_mirroring
check_placement -verbose

connect_supplies
check_supplies
check_macros
check_constraints cts

# Reports
estimate_parasitics -placement
report_clocks $reports/cts_clock.rpt

set timing $reports/cts_timing.rpt
report_checks -path_delay max -scenes slow -group_path_count 5 -endpoint_path_count 1 -sort_by_slack \
  -fields {slew cap fanout input_pins} -digits 1 > $timing
report_checks -path_delay min -scenes fast -group_path_count 5 -endpoint_path_count 1 -sort_by_slack \
  -fields {slew cap fanout input_pins} -digits 1 >> $timing
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $timing

set summary [open $reports/cts.rpt w]
foreach line [concat $tree_lines [list "Hold misses before repair: $hold_kinds"] \
    [summary_lines] [clock_group_lines]] {
  puts $line
  puts $summary $line
}
close $summary

write_db $build/4_cts.odb
