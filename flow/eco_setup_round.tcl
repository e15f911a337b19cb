# Setup and slew repairs of a later ECO round, at the slow corner, on the
# routing ECO's database and its extraction

source flow/common.tcl

read_libraries
read_db $build/5_eco.odb
set block [ord::get_db_block]
read_constraints $sdc_file
source $platform/setRC.tcl
set_routing_layers -signal M2-M7 -clock M4-M7
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_ASAP7_75t_*}
set_dont_use {SDFH*_ASAP7_75t_R SDFH*_ASAP7_75t_SL}
set_propagated_clock [all_clocks]

# Route guides off
source flow/route_guides.tcl
take_route_guides_off $block

# Estimates for new and changed nets
# In the first round the clones and buffers of the repair had no parasitics,
# and the worst path after routing ran through a clone with 89 ps on its
# input wire. Here every net gets a placement estimate first, and the
# extraction then replaces it on the nets it knows, so that nets the repairs
# add or change keep an estimate. On this block the extraction gave 1.18
# times the estimate's wire capacitance over all nets and 1.24 times on
# nets above 10 fF, so the estimate's capacitance per micron is raised by
# a quarter.
set scene [sta::cmd_scene]
set_wire_rc -signal \
  -resistance [sta::resistance_sta_ui [expr {[est::wire_signal_resistance $scene] * 1e-6}]] \
  -capacitance [sta::capacitance_sta_ui [expr {[est::wire_signal_capacitance $scene] * 1e-6 * 1.25}]]
estimate_parasitics -placement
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
set pins_before [net_pins $block]

# Repairs
repair_design -slew_margin 15 -cap_margin 15
set after_slew [slow_summary]
repair_timing -setup -setup_margin 15 -repair_tns 100 -skip_last_gasp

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

report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -sort_by_slack \
  -fields {slew cap fanout} -digits 1 > $reports/eco_setup_round_timing.rpt
set summary [open $reports/eco_setup.rpt w]
foreach channel [list stdout $summary] {
  puts $channel "Slow corner, extraction with estimates for new nets, before the repairs: $before"
  puts $channel "After the slew repair: $after_slew"
  puts $channel "After the setup repair: [slow_summary]"
  puts $channel "Cells resized or swapped: $resized"
  puts $channel "Cells added: $added"
}
close $summary

# Route guides back
set changed_nets [put_route_guides_back $block $build/5_eco.odb $pins_before $reports/eco_setup_congestion.rpt]
set summary [open $reports/eco_setup.rpt a]
foreach channel [list stdout $summary] {
  puts $channel "Nets changed or new, routed globally: $changed_nets"
}
close $summary
write_db $build/5_eco_setup.odb
