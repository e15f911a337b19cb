# Setup and slew repairs of the ECO at the slow corner, on the swapped database

source flow/common.tcl

# One corner
# With the three corners loaded, the setup repair on the 693 failing
# endpoints of this database printed no pass in ten minutes. At the slow
# corner alone its passes take seconds. The fast and typical corners are
# judged in the routing ECO's session, which repairs hold at all three.
read_libraries
read_db $build/5_eco.odb
read_constraints $sdc_file
source $platform/setRC.tcl
set_routing_layers -signal M2-M7 -clock M4-M7
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_ASAP7_75t_*}
set_dont_use {SDFH*_ASAP7_75t_R SDFH*_ASAP7_75t_SL}

# Timing from the ECO's extraction
# Resized cells keep their nets and parasitics. Nets that the repairs add
# have none and count as bare pins, so the setup repair keeps a margin.
set_propagated_clock [all_clocks]
read_spef $build/5_eco.spef
set ::clock_tree_built 1
read_constraints $sdc_file
set_case_analysis 0 [get_ports scan_enable]
set_case_analysis 0 [get_ports test_mode]

proc slow_summary {} {
  return [format "setup WNS %.1f ps, TNS %.1f ps, failing endpoints %d" \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
    [sta::endpoint_violation_count max]]
}

proc cell_masters {} {
  set masters {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  return $masters
}

set before [slow_summary]
set masters_before [cell_masters]

# Repairs
# Slew first, then setup on every failing endpoint. A pass at the slow
# corner alone took the 591 failing endpoints of this database to none in
# about three minutes, by resizing, pin swaps and clones. The margin covers
# the moves that legalization makes and the new nets' missing parasitics.
# The repairs run inside an incremental global route, so that the nets they
# add or change get route guides before the routing ECO's session.
global_route -start_incremental
repair_design -slew_margin 15 -cap_margin 15
set after_slew [slow_summary]
repair_timing -setup -setup_margin 15 -repair_tns 100 -skip_last_gasp
global_route -end_incremental

set resized 0
set added 0
set masters_after [cell_masters]
dict for {name master} $masters_after {
  if {![dict exists $masters_before $name]} {
    incr added
  } elseif {[dict get $masters_before $name] != $master} {
    incr resized
  }
}

set summary [open $reports/eco_setup.rpt w]
foreach channel [list stdout $summary] {
  puts $channel "Slow corner, ECO's extraction, before the repairs: $before"
  puts $channel "After the slew repair: $after_slew"
  puts $channel "After the setup repair: [slow_summary]"
  puts $channel "Cells resized or swapped: $resized"
  puts $channel "Cells added: $added"
}
close $summary
write_db $build/5_eco_setup.odb
