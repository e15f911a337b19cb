# Wire capacitance of the extraction against the placement estimate, by net size

source flow/common.tcl

read_libraries
read_db $build/6_final.odb
read_constraints $sdc_file
source $platform/setRC.tcl
set_routing_layers -signal M2-M7 -clock M4-M7
set_propagated_clock [all_clocks]

set scene [sta::cmd_scene]
set nets {}
foreach net [get_nets -hierarchical *] {
  if {![$net is_power] && ![$net is_ground]} {
    lappend nets $net
  }
}

estimate_parasitics -placement
set estimates {}
foreach net $nets {
  lappend estimates [$net wire_capacitance $scene max]
}
read_spef $build/6_final.spef

# Bins by estimated wire capacitance, in fF
set bounds {0.5 1 2 5 10 20 50 1e9}
set labels {"below 0.5" "0.5 to 1" "1 to 2" "2 to 5" "5 to 10" "10 to 20" "20 to 50" "above 50" "all nets"}
set count [lrepeat [llength $labels] 0]
set estimated [lrepeat [llength $labels] 0.0]
set extracted [lrepeat [llength $labels] 0.0]
set all [llength $bounds]
foreach net $nets estimate $estimates {
  set estimate [expr {$estimate * 1e15}]
  set extraction [expr {[$net wire_capacitance $scene max] * 1e15}]
  set bin 0
  while {$estimate >= [lindex $bounds $bin]} {
    incr bin
  }
  foreach index [list $bin $all] {
    lset count $index [expr {[lindex $count $index] + 1}]
    lset estimated $index [expr {[lindex $estimated $index] + $estimate}]
    lset extracted $index [expr {[lindex $extracted $index] + $extraction}]
  }
}

set table [open $reports/wire_capacitance_ratio.rpt w]
foreach channel [list stdout $table] {
  puts $channel [format "%-12s %8s %14s %15s %6s" "Estimate" Nets "Estimated fF" "Extracted fF" Ratio]
  foreach label $labels nets $count sum_estimated $estimated sum_extracted $extracted {
    if {$sum_estimated > 0} {
      puts $channel [format "%-12s %8d %14.0f %15.0f %6.3f" $label $nets $sum_estimated $sum_extracted \
        [expr {$sum_extracted / $sum_estimated}]]
    }
  }
}
close $table
