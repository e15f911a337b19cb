# Route guides of a routed database around a repair session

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

# On a routed database the repairs stopped in the global router, with
# GRT-0703 (no segment at a pin) inside an incremental route, with signal 11
# in its callback without one, and with GRT-0116 (congestion) at the close of
# an incremental route after a setup repair. With the guides taken off and no
# incremental route they run.
proc take_route_guides_off {block} {
  set guides 0
  foreach net [$block getNets] {
    incr guides [llength [$net getGuides]]
    $net clearGuides
  }
  puts "Route guides taken off: $guides"
}

# Nets whose pins are unchanged get their guides back from the session's
# starting database. Changed and new nets lose their wires, and a global
# route on the routed database routes only those, so that every net reaches
# the routing ECO with a guide. Returns the number of changed nets.
proc put_route_guides_back {block start_file pins_before congestion_file} {
  set layers {}
  foreach layer [[ord::get_db_tech] getLayers] {
    dict set layers [$layer getName] $layer
  }
  set start_db [odb::dbDatabase_create]
  odb::read_db $start_db $start_file
  set start_block [[$start_db getChip] getBlock]

  set pins_after [net_pins $block]
  set guides_back 0
  set changed_nets 0
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set name [$net getName]
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] != [dict get $pins_after $name]} {
      if {[$net getWire] != "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      incr changed_nets
      continue
    }
    set start_net [$start_block findNet $name]
    foreach guide [$start_net getGuides] {
      set via_layer [$guide getViaLayer]
      if {$via_layer != "NULL"} {
        set via_layer [dict get $layers [$via_layer getName]]
      }
      set copy [odb::dbGuide_create $net [dict get $layers [[$guide getLayer] getName]] $via_layer \
        [$guide getBox] [$guide isCongested]]
      $copy setIsJumper [$guide isJumper]
      $copy setIsConnectedToTerm [$guide isConnectedToTerm]
      incr guides_back
    }
  }
  odb::dbDatabase_destroy $start_db
  puts "Route guides put back: $guides_back; nets changed or new: $changed_nets"

  global_route -congestion_report_file $congestion_file
  set unguided {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
      continue
    }
    if {[llength [$net getGuides]] == 0} {
      lappend unguided [$net getName]
    }
  }
  if {[llength $unguided] > 0} {
    error "nets without a route guide: [llength $unguided] ([lrange $unguided 0 9])"
  }
  return $changed_nets
}
