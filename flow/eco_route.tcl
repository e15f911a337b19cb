# Slew and hold repairs of the ECO, and the routing of every change since the
# swapped database

source flow/common.tcl
source flow/corners.tcl

read_corner_libraries
read_db $build/5_eco_setup.odb
set block [ord::get_db_block]
read_constraints $sdc_file
source $platform/setRC.tcl
set_routing_layers -signal M2-M7 -clock M4-M7
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_ASAP7_75t_*}
set_dont_use {SDFH*_ASAP7_75t_R SDFH*_ASAP7_75t_SL}

# Timing from the ECO's extraction
# The swaps kept every wire, so the extraction of the routed database holds
# here. It is read, not made again, because an extraction in this session
# would drop the router's patches. Nets that the repairs add have no
# parasitics and count as bare pins, so both repairs keep a margin.
set_propagated_clock [all_clocks]
foreach corner {slow typical fast} {
  read_spef -corner $corner $build/5_eco.spef
}
set ::clock_tree_built 1
read_constraints $sdc_file

# Nets and cells before the repairs
# The setup repair (flow/eco_setup.tcl) made its changes in a session of its
# own, so the swapped database is read into a second database here and the
# changes of both sessions are counted against it.
proc net_pins {block} {
  set pins {}
  foreach net [$block getNets] {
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

proc instance_places {block} {
  set places {}
  foreach inst [$block getInsts] {
    dict set places [$inst getName] [list [[$inst getMaster] getWidth] [$inst getLocation] [$inst getOrient]]
  }
  return $places
}

set swapped [odb::dbDatabase_create]
odb::read_db $swapped $build/5_eco.odb
set pins_before [net_pins [[$swapped getChip] getBlock]]
set places_before [instance_places [[$swapped getChip] getBlock]]
odb::dbDatabase_destroy $swapped

# Slew and hold repairs
# The test pins are free, so that the scan enable's tree and the shift
# paths count.
global_route -start_incremental
free_test_pins
repair_design -slew_margin 15 -cap_margin 15
repair_timing -hold -hold_margin 8
hold_test_pins

# Legalization of new and resized cells
# A new cell that abuts a routed register took the access point of the
# register's scan enable pin, and the router stopped on it (DRT-1231), so
# new and resized cells keep a free site on each side. Every other cell is
# locked in place.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $places_before $name]
      && [lindex [dict get $places_before $name] 0] == [[$inst getMaster] getWidth]} {
    if {[$inst getPlacementStatus] == "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  } else {
    dpl::set_padding_inst $inst 1 1
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Nets back to the router
# Every net whose pins changed goes back, and so does every net of a cell
# that is new or moved or lies within a site of one.
set places_after [instance_places $block]
set pins_after [net_pins $block]
set touched {}
dict for {name place} $places_after {
  if {![dict exists $places_before $name] || [dict get $places_before $name] != $place} {
    dict set touched $name 1
  }
}

set rows {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$inst getName]]
}
set site_width 54
set neighbours $touched
foreach name [dict keys $touched] {
  set box [[$block findInst $name] getBBox]
  if {![dict exists $rows [$box yMin]]} {
    continue
  }
  foreach entry [dict get $rows [$box yMin]] {
    lassign $entry x_min x_max neighbour
    if {$x_max >= [$box xMin] - $site_width && $x_min <= [$box xMax] + $site_width} {
      dict set neighbours $neighbour 1
    }
  }
}

set rerouted 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  set changed_pins [expr {![dict exists $pins_before $name] || [dict get $pins_before $name] != [dict get $pins_after $name]}]
  set near 0
  foreach iterm [$net getITerms] {
    if {[dict exists $neighbours [[$iterm getInst] getName]]} {
      set near 1
      break
    }
  }
  if {($changed_pins || $near) && [$net getWire] != "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}

# Pins without an access point
# The router stopped on scan enable pins of registers that no repair had
# touched (DRT-1231), and a second try with those nets' wires removed
# routes them. The first session lists such pins, and make runs the second.
set pins_file $build/5_eco_route_pins.txt
if {[file exists $pins_file]} {
  set channel [open $pins_file]
  set pin_names [split [string trim [read $channel]] "\n"]
  close $channel
  foreach pin_name $pin_names {
    set slash [string last / $pin_name]
    set inst [$block findInst [string range $pin_name 0 [expr {$slash - 1}]]]
    if {$inst == "NULL"} {
      error "no instance for pin $pin_name"
    }
    set net [[$inst findITerm [string range $pin_name [expr {$slash + 1}] end]] getNet]
    if {$net != "NULL" && [$net getWire] != "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr rerouted
      puts "Net [$net getName] rerouted for $pin_name"
    }
  }
}
# Scan enable nets
# In two runs the router stopped on the scan enable pins of five registers,
# one a session, that lay 3.6 to 33 um from any change. Every net that
# reaches a scan enable pin therefore goes back to the router.
set enable_nets 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] == "NULL"} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] == "SE"} {
      odb::dbWire_destroy [$net getWire]
      incr rerouted
      incr enable_nets
      break
    }
  }
}
puts "Scan enable nets rerouted: $enable_nets"
puts "Cells new or moved: [dict size $touched]"
puts "Cells beside them: [expr {[dict size $neighbours] - [dict size $touched]}]"
puts "Nets rerouted: $rerouted"

# Routing
global_route -end_incremental -congestion_report_file $reports/eco_route_congestion.rpt
set start [clock seconds]
set route_log $reports/eco_route_drt.log
# The command is built as a list, so that the report's path is substituted:
# inside braces the router took it literally and stopped with ODB-0269
# after routing.
set failed [catch {tee -file $route_log [list detailed_route -output_drc $reports/eco_route_drc.rpt \
  -droute_end_iter 64 -verbose 1]} message]
puts "Detailed routing: [expr {[clock seconds] - $start}] s"
set channel [open $route_log]
set unreachable [regexp -all -inline -line {DRT-1231\] Pin (\S+) does not have access point} [read $channel]]
close $channel
if {[llength $unreachable] > 0} {
  set channel [open $pins_file a]
  foreach {line pin_name} $unreachable {
    puts $channel $pin_name
  }
  close $channel
  error "pins without an access point, listed in $pins_file: [dict keys [dict create {*}[lreverse $unreachable]]]"
}
if {$failed} {
  error $message
}
set antenna_nets [check_antennas -report_file $reports/eco_route_antennas.rpt]

set violations 0
if {[file exists $reports/eco_route_drc.rpt]} {
  set channel [open $reports/eco_route_drc.rpt]
  set violations [regexp -all -line {^\s*violation type:} [read $channel]]
  close $channel
}

connect_supplies
check_supplies
check_macros

set summary [open $reports/eco_route.rpt w]
foreach channel [list stdout $summary] {
  puts $channel "Cells new or moved: [dict size $touched]"
  puts $channel "Nets rerouted: $rerouted"
  puts $channel "Routing violations: $violations"
  puts $channel "Nets with antenna violations: $antenna_nets"
}
close $summary
write_db $build/5_eco_route.odb
