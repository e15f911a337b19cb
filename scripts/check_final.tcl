# Final frontage_ipf against its SLVT share, outline and signal wires (openroad -exit scripts/check_final.tcl)

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) != ""} {
    return $::env($name)
  }
  return $default
}

set final_db [setting FINAL_DB build/flow/6_final.odb]
set synth_stat [setting FINAL_SYNTH_STAT build/flow/reports/synth_stat.txt]
set top frontage_ipf

set max_slvt_share 0.25
set target_utilization 0.52
set utilization_tolerance 0.01
set target_aspect 1.5
set aspect_tolerance 0.01

set failures 0
proc result {name passed detail} {
  global failures
  if {$passed} {
    puts "PASS $name: $detail"
  } else {
    puts "FAIL $name: $detail"
    incr failures
  }
}

# A check that stops with an error counts as failed.
proc check {name body} {
  if {[catch {uplevel 1 $body} message]} {
    result $name 0 "could not run: $message"
  }
}

if {[catch {read_db $final_db} message]} {
  foreach name {slvt utilization outline wires} {
    result $name 0 "could not read $final_db: $message"
  }
  exit 1
}
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set die [$block getDieArea]
set core [$block getCoreArea]

proc area_um2 {master} {
  global dbu
  return [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

proc physical_only {master} {
  if {[$master isFiller] || [$master getType] == "CORE_WELLTAP"} {
    return 1
  }
  foreach pattern {TAPCELL* FILLER* DECAP*} {
    if {[string match $pattern [$master getName]]} {
      return 1
    }
  }
  return 0
}

# Standard cells, taps and fill, macros
set cells 0
set cell_area 0.0
set physical_area 0.0
set macro_area 0.0
set macro_masters {}
set threshold_counts [dict create L 0 R 0 SL 0 other 0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [area_um2 $master]}]
    lappend macro_masters [$master getName]
    continue
  }
  if {[physical_only $master]} {
    if {![$master isFiller]} {
      set physical_area [expr {$physical_area + [area_um2 $master]}]
    }
    continue
  }
  incr cells
  set cell_area [expr {$cell_area + [area_um2 $master]}]
  if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> flavor]} {
    dict incr threshold_counts $flavor
  } else {
    dict incr threshold_counts other
  }
}
set macro_masters [lsort -unique $macro_masters]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]

# SLVT share
check slvt {
  if {$cells == 0} {
    error "no standard cells in $final_db"
  }
  set share [expr {double([dict get $threshold_counts SL]) / $cells}]
  result slvt [expr {$share <= $max_slvt_share}] \
    [format "%d of %d standard cells are SLVT, %.1f%% (at most %.0f%%), LVT %d, RVT %d, other %d" \
      [dict get $threshold_counts SL] $cells [expr {100 * $share}] [expr {100 * $max_slvt_share}] \
      [dict get $threshold_counts L] [dict get $threshold_counts R] [dict get $threshold_counts other]]
}

# Starting utilization
# The floorplan sized the core from the synthesized cells and the macros'
# LEF area. Yosys counts the macros at their Liberty area, which is smaller
# than the LEF's, so they are taken out of its chip area and the database's
# macro area goes in instead. The Liberty area is read from the kit, since
# the report rounds large areas to two or three digits (5.5E+03).
proc liberty_area {master} {
  set channel [open $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/$master.lib]
  set text [read $channel]
  close $channel
  if {![regexp {\marea\s*:\s*([0-9.eE+-]+)} $text -> area]} {
    error "the Liberty of $master has no area"
  }
  return $area
}

check utilization {
  set channel [open $synth_stat]
  set text [read $channel]
  close $channel
  if {![regexp "Chip area for (?:top )?module '\\\\?$top':\\s+(\\S+)" $text -> chip_area]} {
    error "$synth_stat has no chip area for $top"
  }
  set stat_macro_area 0.0
  foreach master $macro_masters {
    foreach {line count} [regexp -all -inline -line "^\\s*(\\d+)\\s+\\S+\\s+$master\\s*\$" $text] {
      set stat_macro_area [expr {$stat_macro_area + $count * [liberty_area $master]}]
    }
  }
  set synth_cell_area [expr {$chip_area - $stat_macro_area}]
  set utilization [expr {($synth_cell_area + $macro_area) / $core_area}]
  set final_utilization [expr {($cell_area + $physical_area + $macro_area) / $core_area}]
  result utilization [expr {abs($utilization - $target_utilization) <= $utilization_tolerance}] \
    [format "%.2f%% at the start, %.1f um2 of synthesized cells and %.1f um2 of macros in a %.1f um2 core (target %.0f%%), %.1f%% final with taps" \
      [expr {100 * $utilization}] $synth_cell_area $macro_area $core_area [expr {100 * $target_utilization}] \
      [expr {100 * $final_utilization}]]
}

# Outline
check outline {
  set die_aspect [expr {double([$die dx]) / [$die dy]}]
  set core_aspect [expr {double([$core dx]) / [$core dy]}]
  set passed [expr {abs($die_aspect / $target_aspect - 1) <= $aspect_tolerance &&
                    abs($core_aspect / $target_aspect - 1) <= $aspect_tolerance}]
  result outline $passed [format "die %.3f um wide and %.3f um high (%.4f:1), core %.3f by %.3f um (%.4f:1)" \
    [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}] $die_aspect \
    [expr {[$core dx] / double($dbu)}] [expr {[$core dy] / double($dbu)}] $core_aspect]
}

# Signal wires
# The router routes only nets with a route guide and counts no violation on
# a net that has none, so every net with two or more pins must have a wire.
check wires {
  set open {}
  set routed 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
      continue
    }
    if {[$net getWire] == "NULL"} {
      lappend open [$net getName]
    } else {
      incr routed
    }
  }
  if {$routed == 0} {
    error "no routed signal net in $final_db"
  }
  result wires [expr {[llength $open] == 0}] \
    "[llength $open] signal nets of two or more pins without a wire[expr {[llength $open] > 0 ? " ([lrange $open 0 4])" : ""}], $routed with one"
}

if {$failures > 0} {
  exit 1
}
