# Delivered LEF of frontage_ipf read back in OpenROAD and held to the integration rules

set platform $::env(FLOW_HOME)/platforms/asap7
set lef $::env(CHECK_LEF)
set def_file $::env(CHECK_DEF)
source scripts/verdict.tcl

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $lef
set master [[ord::get_db] findMaster frontage_ipf]
if {$master == "NULL"} {
  verdict 0 macro "$lef holds no frontage_ipf"
  exit 1
}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set width [$master getWidth]
set height [$master getHeight]

# Outline against the final DEF
set stream [open $def_file]
set units 0
set die {}
while {[gets $stream line] >= 0} {
  regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> units
  if {[regexp {^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> x0 y0 x1 y1]} {
    set die [list [expr {($x1 - $x0) * $dbu / $units}] [expr {($y1 - $y0) * $dbu / $units}]]
    break
  }
}
close $stream
verdict [expr {[$master getType] == "BLOCK"}] class "CLASS [$master getType]"
verdict [expr {$die == [list $width $height]}] outline \
  "LEF [expr {double($width) / $dbu}] x [expr {double($height) / $dbu}] um, DEF die [lmap value $die {expr {double($value) / $dbu}}]"

# Signal pins on their edges and layers
set edges {
  fetch_*        {west M4}
  prefetch*      {east M4}
  ahb_*          {north M5}
  core_clk       {south M5}
  core_rst_n     {south M5}
  test_mode      {south M5}
  scan_enable    {south M5}
  scan_in*       {south M5}
  scan_out*      {south M5}
}
set signals 0
set misplaced {}
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  if {[$mterm getSigType] == "POWER" || [$mterm getSigType] == "GROUND"} {
    continue
  }
  incr signals
  set expected ""
  dict for {pattern place} $edges {
    if {[string match $pattern $name]} {
      set expected $place
      break
    }
  }
  set shapes {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      lappend shapes $box
    }
  }
  if {$expected == "" || [llength $shapes] != 1} {
    lappend misplaced "$name ([llength $shapes] shapes, expected [expr {$expected == "" ? "no edge" : $expected}])"
    continue
  }
  lassign $expected edge layer
  set box [lindex $shapes 0]
  set on_edge [dict get [dict create \
    west [expr {[$box xMin] == 0}] east [expr {[$box xMax] == $width}] \
    south [expr {[$box yMin] == 0}] north [expr {[$box yMax] == $height}]] $edge]
  if {!$on_edge || [[$box getTechLayer] getName] != $layer} {
    lappend misplaced "$name ([[$box getTechLayer] getName] at [$box xMin] [$box yMin], expected $edge $layer)"
  }
}
verdict [expr {[llength $misplaced] == 0}] pins \
  "$signals signal pins, [llength $misplaced] off their edge or layer[expr {[llength $misplaced] ? ": [lrange $misplaced 0 4]" : ""}]"

# Supply straps
# VSS is centred 2 um and VDD 6 um from the die edge, every 8 um, 1.6 um
# wide, on M8 across the width and on M9 across the height.
set pitch [expr {8 * $dbu}]
set strap [expr {round(1.6 * $dbu)}]
foreach {net use offset} {VSS GROUND 2 VDD POWER 6} {
  set mterm [$master findMTerm $net]
  if {$mterm == "NULL" || [$mterm getSigType] != $use} {
    verdict 0 "$net pin" "no $use pin $net"
    continue
  }
  set centres [dict create M8 {} M9 {}]
  set wrong {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      set layer [[$box getTechLayer] getName]
      if {$layer == "M8" && [$box xMin] == 0 && [$box xMax] == $width && [$box yMax] - [$box yMin] == $strap} {
        dict lappend centres M8 [expr {([$box yMin] + [$box yMax]) / 2}]
      } elseif {$layer == "M9" && [$box yMin] == 0 && [$box yMax] == $height && [$box xMax] - [$box xMin] == $strap} {
        dict lappend centres M9 [expr {([$box xMin] + [$box xMax]) / 2}]
      } else {
        lappend wrong "$layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
      }
    }
  }
  foreach {layer span} [list M8 $height M9 $width] {
    set expected {}
    for {set centre [expr {$offset * $dbu}]} {$centre + $strap / 2 <= $span} {incr centre $pitch} {
      lappend expected $centre
    }
    set found [lsort -integer [dict get $centres $layer]]
    verdict [expr {$found == $expected && [llength $wrong] == 0}] "$net $layer" \
      "[llength $found] straps of [llength $expected] expected, [llength $wrong] other shapes[expr {[llength $wrong] ? ": [lrange $wrong 0 2]" : ""}]"
  }
}

# Obstructions
set obstructed {}
set partial {}
foreach box [$master getObstructions] {
  set layer [[$box getTechLayer] getName]
  lappend obstructed $layer
  if {[$box xMin] > 0 || [$box yMin] > 0 || [$box xMax] < $width || [$box yMax] < $height} {
    lappend partial $layer
  }
}
set obstructed [lsort -unique $obstructed]
set partial [lsort -unique $partial]
verdict [expr {$obstructed == {M1 M2 M3 M4 M5 M6 M7} && [llength $partial] == 0}] obstructions \
  "obstructions on [join $obstructed {, }], [expr {[llength $partial] ? "partial on [join $partial {, }]" : "each over the whole outline"}]"

if {$failures > 0} {
  exit 1
}
