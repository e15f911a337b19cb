# Clock skew, slew repairs and threshold swaps of the third ECO round, at the
# slow corner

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

# Estimates for new and changed nets, as in the second round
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

# Clock skew at the worst capture registers
# After the second round the worst paths end on registers that the tree
# clocks early, and most of them launch paths with slack to spare
# (lane_line[100]: -36.5 ps at D, +109 ps at Q, its clock 86 ps ahead of the
# launching context's). Such a register moves behind a chain of delay
# buffers on its own leaf net. A stage is added while the leaf's chosen
# registers still miss at D with the repair margin, and while the delay of
# the chain plus one more stage, as measured so far, stays within the slack
# of the paths that they launch less the margin. Registers whose own paths
# fail stay where they are.
set skew_cell BUFx2_ASAP7_75t_R
set skew_first 20.0
set skew_margin 15.0
set skew_limit 3

proc register_slack {pins} {
  set worst 1e30
  foreach pin $pins {
    set slack [get_property $pin slack_max]
    if {[string is double -strict $slack] && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

set leaves {}
foreach data_pin [all_registers -data_pins] {
  set slack [get_property $data_pin slack_max]
  if {![string is double -strict $slack] || $slack >= 0} {
    continue
  }
  set cell [get_cells -of_objects $data_pin]
  if {![string match SDFH* [get_property $cell ref_name]]} {
    continue
  }
  set clock_pin [get_pins -of_objects $cell -filter "name==CLK"]
  set output_slack [register_slack [get_pins -of_objects $cell -filter "direction==output"]]
  set room [expr {$output_slack - $skew_margin}]
  if {$room < $skew_first} {
    continue
  }
  set leaf [get_full_name [get_nets -of_objects $clock_pin]]
  set need [expr {$skew_margin - $slack}]
  set name [get_full_name $clock_pin]
  if {[dict exists $leaves $leaf $name]} {
    set need [expr {max($need, [lindex [dict get $leaves $leaf $name] 0])}]
  }
  dict set leaves $leaf $name [list $need $room $clock_pin]
}

set skew_index 0
set skew_buffers 0
set skew_report {}
set dbu [$block getDbUnitsPerMicron]
dict for {leaf registers} $leaves {
  set need 0
  set room 1e30
  set x 0
  set y 0
  set clock_pins {}
  dict for {name figures} $registers {
    lassign $figures register_need register_room clock_pin
    set need [expr {max($need, $register_need)}]
    set room [expr {min($room, $register_room)}]
    lappend clock_pins $clock_pin
    set box [[sta::sta_to_db_pin $clock_pin] getBBox]
    set x [expr {$x + [$box xCenter]}]
    set y [expr {$y + [$box yCenter]}]
  }
  set location [list [expr {$x / [llength $clock_pins] / double($dbu)}] [expr {$y / [llength $clock_pins] / double($dbu)}]]
  set first [lindex $clock_pins 0]
  set arrival_before [get_property $first arrival_max_rise]

  # The command appends a number to the net name that it is given, so each
  # new net is found from the register's clock pin.
  set count 0
  set delay 0.0
  set stage_delay 0.0
  while {$count < $skew_limit && $delay < $need && $delay + $stage_delay <= $room} {
    incr count
    if {$count == 1} {
      insert_buffer -buffer_cell $skew_cell -load_pins $clock_pins -location $location \
        -buffer_name skew_buffer_${skew_index}_$count -net_name skew_net_${skew_index}_$count
    } else {
      insert_buffer -buffer_cell $skew_cell -net [get_full_name $skew_net] -location $location \
        -buffer_name skew_buffer_${skew_index}_$count -net_name skew_net_${skew_index}_$count
    }
    set skew_net [get_nets -of_objects $first]
    [sta::sta_to_db_net $skew_net] setSigType CLOCK
    set chain_delay [expr {[get_property $first arrival_max_rise] - $arrival_before}]
    set stage_delay [expr {$chain_delay - $delay}]
    set delay $chain_delay
  }
  incr skew_buffers $count

  lappend skew_report [format "%s: %d registers behind %d buffers, need %.1f ps, room %.1f ps, clock %.1f to %.1f ps at %s" \
    $leaf [llength $clock_pins] $count $need $room $arrival_before [expr {$arrival_before + $delay}] [get_full_name $first]]
  incr skew_index
}
set after_skew [slow_summary]
report_checks -path_delay max -group_path_count 1000 -endpoint_path_count 1 -format end -slack_max 0 \
  > $reports/eco_setup_skew_endpoints.rpt

# Slew repair
# No setup repair follows. Each net that it touches loses its extraction for
# the placement estimate, which reads long nets slower than routed: in a
# trial of this session the repair took the status counter's carry chain,
# behind such a net, from passing to -30.8 ps, and the total from -156.7 to
# -171.5 ps.
repair_design -slew_margin 15 -cap_margin 15
set after_slew [slow_summary]

# Threshold swaps
# Combinational cells on the paths that still come within 5 ps go to SLVT,
# five paths an endpoint, until a pass finds none. A swap keeps every wire,
# and the SLVT share stays far below its limit of 25%.
set swapped 0
for {set pass 0} {$pass < 5} {incr pass} {
  set targets {}
  foreach path_end [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 5 -slack_max 5] {
    foreach pin [[$path_end path] pins] {
      set inst [$pin instance]
      set name [get_full_name $inst]
      set cell [get_property $inst ref_name]
      if {![regexp {^(.*_ASAP7_75t_)(L|R)$} $cell -> stem] || [regexp {^(DFF|SDF|ICG)} $cell]
          || [regexp {^(clkbuf|clkload|clock_delay|sram_clock_buffer|delaybuf|skew_buffer)} $name]} {
        continue
      }
      dict set targets $name [list $inst ${stem}SL]
    }
  }
  if {[dict size $targets] == 0} {
    break
  }
  dict for {name target} $targets {
    lassign $target inst master
    replace_cell $inst [lindex [get_lib_cells */$master] 0]
    incr swapped
  }
}
set after_swaps [slow_summary]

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
  -fields {slew cap fanout} -digits 1 > $reports/eco_setup_skew_timing.rpt

# Route guides back
set changed_nets [put_route_guides_back $block $build/5_eco.odb $pins_before $reports/eco_setup_congestion.rpt]

set summary [open $reports/eco_setup.rpt w]
foreach channel [list stdout $summary] {
  puts $channel "Slow corner, extraction with estimates for new nets, before the repairs: $before"
  foreach line $skew_report {
    puts $channel "Clock skew, $line"
  }
  puts $channel "After the clock skew ($skew_buffers buffers on $skew_index leaf nets): $after_skew"
  puts $channel "After the slew repair: $after_slew"
  puts $channel "After $swapped threshold swaps: $after_swaps"
  puts $channel "Cells resized or swapped: $resized"
  puts $channel "Cells added: $added"
  puts $channel "Nets changed or new, routed globally: $changed_nets"
}
close $summary
write_db $build/5_eco_setup.odb
