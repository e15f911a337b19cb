# LEF abstract and netlists of frontage_ipf from the final database

source flow/common.tcl

set final $::env(HANDOFF_FROM)
set views $::env(HANDOFF)
set work $::env(HANDOFF_WORK)
file mkdir $views $work

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach master $sram_masters {
  read_lef $platform/lef/$master.lef
}
read_db $final.odb

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set die [$block getDieArea]

# Netlists
write_verilog -remove_cells {TAPCELL* FILLER*} $views/frontage_ipf.v
write_verilog -include_pwr_gnd $views/frontage_ipf_physical.v

# LEF
# The writer gives the pins on their edges and layers. Its supply pins are
# only slivers where the M8 and M9 straps meet the die edge, and with
# occupied layers bloated it obstructs M8 and M9 over the whole outline, so
# the chip could reach the straps nowhere. We keep its signal pins, make
# every M8 and M9 strap a supply pin, and obstruct M1 to M7 only.
write_abstract_lef -bloat_occupied_layers $work/frontage_ipf_writer.lef

proc microns {value} {
  global dbu
  return [format %.3f [expr {double($value) / $dbu}]]
}

# Supply shapes of each layer, for the grid note
foreach net_name {VSS VDD} {
  set counts [dict create]
  foreach wire [[$block findNet $net_name] getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia]} {
        dict incr counts [[$box getTechLayer] getName]
      }
    }
  }
  puts "Supply shapes of $net_name: [lsort -stride 2 -index 0 $counts]"
}

set supply_pins {}
foreach net_name {VSS VDD} {
  set net [$block findNet $net_name]
  set use [expr {[$net getSigType] == "POWER" ? "POWER" : "GROUND"}]
  set shapes [dict create M8 {} M9 {}]
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia]} {
        continue
      }
      set layer [[$box getTechLayer] getName]
      if {[dict exists $shapes $layer]} {
        dict lappend shapes $layer [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
      }
    }
  }
  dict for {layer boxes} $shapes {
    if {[llength $boxes] == 0} {
      error "$net_name has no strap on $layer"
    }
  }
  lappend supply_pins "  PIN $net_name" "    DIRECTION INOUT ;" "    USE $use ;" "    PORT"
  dict for {layer boxes} $shapes {
    lappend supply_pins "      LAYER $layer ;"
    foreach box [lsort -real -index 0 [lsort -real -index 1 [lsort -unique $boxes]]] {
      lappend supply_pins "        RECT  [join $box] ;"
    }
  }
  lappend supply_pins "    END" "  END $net_name"
}

set outline "[microns [$die xMin]] [microns [$die yMin]] [microns [$die xMax]] [microns [$die yMax]]"
set obstructions [list "  OBS"]
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
  lappend obstructions "    LAYER $layer ;" "      RECT  $outline ;"
}
lappend obstructions "  END"

set source [open $work/frontage_ipf_writer.lef]
set lines [split [read $source] \n]
close $source
set target [open $views/frontage_ipf.lef w]
set skip ""
foreach line $lines {
  if {$skip != ""} {
    if {[string trimright $line] == $skip} {
      set skip ""
    }
    continue
  }
  if {[regexp {^  PIN (VDD|VSS)\s*$} $line -> net_name]} {
    set skip "  END $net_name"
    continue
  }
  if {[string trimright $line] == "  OBS"} {
    set skip "  END"
    continue
  }
  if {[string trimright $line] == "END [$block getName]"} {
    puts $target [join $supply_pins \n]
    puts $target [join $obstructions \n]
  }
  puts $target $line
}
close $target
puts "LEF: [llength [$block getBTerms]] pins, supply straps on M8 and M9, obstructions on M1 to M7"
