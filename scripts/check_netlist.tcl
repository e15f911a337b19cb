# Delivered physical netlist of frontage_ipf read back in OpenROAD and counted against the final DEF

set platform $::env(FLOW_HOME)/platforms/asap7
set views $::env(HANDOFF)
set def_file $::env(CHECK_DEF)
source scripts/verdict.tcl

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach master {fakeram_256x64 fakeram_256x128 fakeram7_256x32} {
  read_lef $platform/lef/$master.lef
}

set stream [open $def_file]
set components -1
while {[gets $stream line] >= 0} {
  if {[regexp {^COMPONENTS (\d+) ;} $line -> components]} {
    break
  }
}
close $stream

read_verilog $views/frontage_ipf_physical.v
link_design frontage_ipf
set block [ord::get_db_block]
set counts [dict create taps 0 fill 0 macros 0 cells 0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] == "CORE_WELLTAP"} {
    dict incr counts taps
  } elseif {[$master isFiller]} {
    dict incr counts fill
  } elseif {[$master isBlock]} {
    dict incr counts macros
  } else {
    dict incr counts cells
  }
}
set total [llength [$block getInsts]]
verdict [expr {$total == $components}] instances "$total in the physical netlist ($counts), $components components in the final DEF"
verdict [expr {[dict get $counts taps] > 0 && [dict get $counts fill] > 0}] physical "taps and fill are in the netlist"

set supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] != "NULL"} {
      incr supplies
    }
  }
}
verdict [expr {$supplies >= 2 * $total}] supplies "$supplies supply pins connected for $total instances"

if {$failures > 0} {
  exit 1
}
