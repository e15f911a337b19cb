# Libraries, constraints and checks shared by the flow stages

set platform $::env(FLOW_HOME)/platforms/asap7
set build build/flow
set reports $build/reports
file mkdir $reports

if {[info exists ::env(FLOW_SDC)]} {
  set sdc_file $::env(FLOW_SDC)
} else {
  set sdc_file constraints/func.sdc
}

set sram_masters {fakeram_256x64 fakeram_256x128 fakeram7_256x32}

proc read_libraries {} {
  global platform sram_masters

  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach master $sram_masters {
    read_lef $platform/lef/$master.lef
  }

  # Slow corner only: SS, 0.63 V, 100 C
  source $platform/liberty_suppressions.tcl
  foreach vt {LVT RVT SLVT} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
      foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_2*.lib*] {
        read_liberty $lib
      }
    }
  }
  foreach master $sram_masters {
    read_liberty $platform/lib/NLDM/$master.lib
  }
}

# An object that matches nothing only warns in OpenSTA, so the warnings are
# collected and turned into an error.
proc read_constraints {sdc} {
  tee -variable sdc_log [list read_sdc $sdc]
  set unmatched [regexp -all -line -inline {^.*(not found|no valid objects|matched no).*$} $sdc_log]
  if {[llength $unmatched] > 0} {
    error "constraints in $sdc match nothing:\n[join $unmatched \n]"
  }
}

proc check_constraints {stage} {
  global reports
  set report $reports/${stage}_check_setup.rpt
  if {![check_setup -verbose > $report]} {
    error "check_setup found unconstrained or unclocked objects (see $report)"
  }
}

proc sram_instances {} {
  global sram_masters
  set instances {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[lsearch -exact $sram_masters [[$inst getMaster] getName]] >= 0} {
      lappend instances $inst
    }
  }
  return $instances
}

proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  set problems {}
  foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if {![$inst isFixed]} {
      lappend problems "$name is not fixed ([$inst getPlacementStatus])"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend problems "$name lies outside the core"
    }
    if {[$box xMin] % $grid != 0 || [$box yMin] % $grid != 0} {
      lappend problems "$name is off the manufacturing grid"
    }
  }

  # Every signal pin of a macro must sit on a routing track of its layer.
  foreach inst $macros {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] != "SIGNAL"} {
        continue
      }
      set pin [$iterm getBBox]
      set layer [[lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0] getTechLayer]
      set tracks [$block findTrackGrid $layer]
      if {[$layer getDirection] == "HORIZONTAL"} {
        lassign [$tracks getGridPatternY 0] origin count step
        set center [expr {([$pin yMin] + [$pin yMax]) / 2}]
      } else {
        lassign [$tracks getGridPatternX 0] origin count step
        set center [expr {([$pin xMin] + [$pin xMax]) / 2}]
      }
      if {($center - $origin) % $step != 0} {
        lappend problems "[$inst getName]/[[$iterm getMTerm] getName] is off the [$layer getName] tracks"
        break
      }
    }
  }

  foreach first $macros {
    foreach second $macros {
      if {[$first getId] >= [$second getId]} {
        continue
      }
      set a [$first getBBox]
      set b [$second getBBox]
      if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
        lappend problems "[$first getName] overlaps [$second getName]"
      }
    }
  }
  if {[llength $problems] > 0} {
    error "illegal macro placement:\n[join $problems \n]"
  }
  puts "Macros: [llength $macros] placed inside the core, on the manufacturing grid and the tracks, without overlap"
}

proc check_supplies {} {
  set open {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type != "POWER" && $type != "GROUND"} {
        continue
      }
      set net [$iterm getNet]
      if {$net == "NULL" || [$net getSigType] != $type} {
        lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {[llength $open] > 0} {
    error "[llength $open] supply pins are not on a supply net, first: [lrange $open 0 9]"
  }
  puts "Supplies: every supply pin is on a net of its kind"
}

proc connect_supplies {} {
  add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
  add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
  global_connect
}

# Scan links
# A buffer left without loads once an SI pin moves to another net is removed,
# with the nets it drove, back to the first net that still has a load.
proc release_scan_link {net} {
  while {$net != "NULL"} {
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        return
      }
    }
    if {[llength [$net getBTerms]] > 0} {
      return
    }
    set driver [$net getFirstOutput]
    if {$driver == "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      return
    }
    set buffer [$driver getInst]
    set upstream [[$buffer findITerm A] getNet]
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
    set net $upstream
  }
}
