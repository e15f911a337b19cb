# Timing and slew ECO on the routed database of frontage_ipf

source flow/common.tcl
source flow/corners.tcl

read_corner_libraries
read_db $build/5_route.odb
read_constraints $sdc_file

set block [ord::get_db_block]
set dbu [$block getDefUnits]

source $platform/setRC.tcl
set_routing_layers -signal M2-M7 -clock M4-M7
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_ASAP7_75t_*}
set_dont_use {SDFH*_ASAP7_75t_R SDFH*_ASAP7_75t_SL}

# Timing on the extracted routes, each corner reading the parasitics back
proc extracted_timing {file} {
  global platform sdc_file
  set_propagated_clock [all_clocks]
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $file
  foreach corner {slow typical fast} {
    read_spef -corner $corner $file
  }
  set ::clock_tree_built 1
  read_constraints $sdc_file
}

extracted_timing $build/5_eco_before.spef
set before [summary_lines]

# Nets and their pins before the repairs
proc net_pins {} {
  set pins {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set names {}
    foreach iterm [$net getITerms] {
      lappend names "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    dict set pins [$net getName] [lsort $names]
  }
  return $pins
}

# Cell footprint, place and orientation of every instance. The flavour
# suffix is left out of the footprint, since a threshold swap keeps the wires.
proc instance_places {} {
  set places {}
  foreach inst [[ord::get_db_block] getInsts] {
    regsub {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] {} footprint
    dict set places [$inst getName] [list $footprint [$inst getLocation] [$inst getOrient]]
  }
  return $places
}

set pins_before [net_pins]
set places_before [instance_places]

# Threshold swaps
# Every combinational cell on a path at SS with less than 5 ps of slack goes
# to SLVT, worst path first, while SLVT stays within 24% of the standard
# cells (the limit is 25%). Each round times the block again, since paths
# that met before can then lead. The L, R and SL flavours of a cell differ
# only in their implants, so a swap keeps every wire. OpenROAD's own vt_swap
# sequence changed one cell a step, about 16 a minute on this design, and
# had not ended after 32 minutes.
proc swap_failing_paths {max_share} {
  set cells 0
  set slvt 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match *_ASAP7_75t_* $master]} {
      incr cells
      if {[string match *_SL $master]} {
        incr slvt
      }
    }
  }
  set budget [expr {int($max_share * $cells) - $slvt}]

  set targets {}
  foreach end [find_timing_paths -path_delay max -scenes slow -group_path_count 100000 \
      -endpoint_path_count 1 -slack_max 5 -sort_by_slack] {
    foreach pin [[$end path] pins] {
      set inst [$pin instance]
      set name [get_full_name $inst]
      set cell [get_property $inst ref_name]
      if {[dict exists $targets $name] || ![regexp {^(.*_ASAP7_75t_)(L|R)$} $cell -> stem]} {
        continue
      }
      if {[regexp {^(DFF|SDF|DHL|DLL|ICG|ASYNC)} $cell]} {
        continue
      }
      dict set targets $name ${stem}SL
    }
  }

  set swapped 0
  dict for {name target} $targets {
    if {$swapped >= $budget} {
      break
    }
    replace_cell [get_cells $name] [lindex [get_lib_cells */$target] 0]
    incr swapped
  }
  return $swapped
}

hold_test_pins
set swapped 0
for {set round 0} {$round < 5} {incr round} {
  set count [swap_failing_paths 0.24]
  puts "Threshold swaps, round $round: $count cells"
  incr swapped $count
  if {$count == 0} {
    break
  }
}

# Repairs
# The electrical repair with the test pins free, so that the scan enable's
# tree counts, then the hold repair at every corner with a small margin for
# the new wires. The ECO makes no setup moves that change a footprint: on
# the routed freeze design 20 passes resized 1,951 cells, and the router
# then had 4,386 nets to mend across the whole block.
global_route -start_incremental

free_test_pins
repair_design -slew_margin 10 -cap_margin 10
repair_timing -hold -hold_margin 5
hold_test_pins

# Legalization moves only new and resized cells: the rest are locked.
set locked {}
foreach inst [$block getInsts] {
  regsub {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] {} footprint
  if {[$inst getPlacementStatus] == "PLACED" && [dict exists $places_before [$inst getName]]
      && [lindex [dict get $places_before [$inst getName]] 0] == $footprint} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Wires of every net whose pins changed, or whose cells moved or were
# resized, are taken out for the router.
set places_after [instance_places]
set pins_after [net_pins]
set touched {}
dict for {name place} $places_after {
  if {![dict exists $places_before $name] || [dict get $places_before $name] != $place} {
    dict set touched $name 1
  }
}
set rerouted 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  set changed [expr {![dict exists $pins_before $name] || [dict get $pins_before $name] != [dict get $pins_after $name]}]
  if {!$changed} {
    foreach iterm [$net getITerms] {
      if {[dict exists $touched [[$iterm getInst] getName]]} {
        set changed 1
        break
      }
    }
  }
  if {$changed} {
    incr rerouted
    if {[$net getWire] != "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
puts "Nets rerouted: $rerouted"

# The router reads every pin of the block again, even for a handful of
# nets, so it runs only when some net changed. Swaps alone change none.
global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt
file delete $reports/eco_drc.rpt
if {$rerouted > 0} {
  set start [clock seconds]
  detailed_route -output_drc $reports/eco_drc.rpt -droute_end_iter 64 -verbose 1
  puts "Detailed routing: [expr {[clock seconds] - $start}] s"
}

set violations 0
if {[file exists $reports/eco_drc.rpt]} {
  set channel [open $reports/eco_drc.rpt]
  set violations [regexp -all -line {^\s*violation type:} [read $channel]]
  close $channel
}

connect_supplies
check_supplies
check_macros
check_constraints eco

extracted_timing $build/5_eco_after.spef
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/eco_electrical.rpt
set summary [open $reports/eco.rpt w]
foreach {heading lines} [list "Before the ECO" $before "After the ECO" [concat [summary_lines] \
    [list "Cells swapped to SLVT: $swapped" "Nets rerouted: $rerouted" "Routing violations: $violations"]]] {
  foreach channel [list stdout $summary] {
    puts $channel $heading
    foreach line $lines {
      puts $channel "  $line"
    }
  }
}
close $summary

write_db $build/5_eco.odb
