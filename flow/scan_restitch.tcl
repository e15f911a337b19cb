# Scan chains of frontage_ipf in clock-leaf order, once the tree is built

# Sourced by flow/cts.tcl ahead of the repairs. Each chain keeps its flops,
# its head and its tail. The flops between them are grouped by the clock
# net at their clock pin, so that almost every link joins two flops of one
# leaf and needs no hold buffer, and the groups follow each other by
# nearest location. The chain file of the stitch stage is read, and the new
# order goes to scan_chains_tree.tsv.

set restitch_block [ord::get_db_block]

set chain_file [open $build/scan_chains.tsv]
gets $chain_file
set chain_flops {}
set chain_clock {}
while {[gets $chain_file line] >= 0} {
  lassign [split $line \t] chain position name clock
  set inst [$restitch_block findInst $name]
  if {$inst == "NULL"} {
    error "scan flop $name of the chain file is not in the design"
  }
  dict lappend chain_flops $chain $inst
  dict set chain_clock $chain $clock
}
close $chain_file

proc flop_point {inst} {
  return [$inst getLocation]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Flops in nearest-neighbour order from a point
proc nearest_path {flops start} {
  set order {}
  set here $start
  while {[llength $flops] > 0} {
    set best 0
    set best_distance -1
    for {set index 0} {$index < [llength $flops]} {incr index} {
      set d [distance $here [flop_point [lindex $flops $index]]]
      if {$best_distance < 0 || $d < $best_distance} {
        set best $index
        set best_distance $d
      }
    }
    set inst [lindex $flops $best]
    lappend order $inst
    set here [flop_point $inst]
    set flops [lreplace $flops $best $best]
  }
  return $order
}

proc group_centre {flops} {
  set x 0
  set y 0
  foreach inst $flops {
    lassign [flop_point $inst] fx fy
    set x [expr {$x + $fx}]
    set y [expr {$y + $fy}]
  }
  return [list [expr {$x / [llength $flops]}] [expr {$y / [llength $flops]}]]
}


set leaf_links 0
set all_links 0
set new_file [open $build/scan_chains_tree.tsv w]
puts $new_file "chain\tposition\tinstance\tclock"
foreach chain [lsort -integer [dict keys $chain_flops]] {
  set flops [dict get $chain_flops $chain]
  set head [lindex $flops 0]
  set tail [lindex $flops end]

  # Groups by clock net
  set groups {}
  foreach inst [lrange $flops 1 end-1] {
    dict lappend groups [[[$inst findITerm CLK] getNet] getName] $inst
  }

  # Groups in nearest order from the head, flops in nearest order inside each
  set centres {}
  dict for {net members} $groups {
    dict set centres $net [group_centre $members]
  }
  set order [list $head]
  set here [flop_point $head]
  set remaining [dict keys $groups]
  while {[llength $remaining] > 0} {
    set best 0
    set best_distance -1
    for {set index 0} {$index < [llength $remaining]} {incr index} {
      set d [distance $here [dict get $centres [lindex $remaining $index]]]
      if {$best_distance < 0 || $d < $best_distance} {
        set best $index
        set best_distance $d
      }
    }
    set path [nearest_path [dict get $groups [lindex $remaining $best]] $here]
    lappend order {*}$path
    set here [flop_point [lindex $path end]]
    set remaining [lreplace $remaining $best $best]
  }
  lappend order $tail
  if {[llength $order] != [llength $flops]} {
    error "scan chain $chain lost flops in the new order"
  }

  # The head's SI keeps its net from the port, and the tail's QN its path
  # to scan_out. Every other link is made again.
  foreach inst [lrange $order 1 end] {
    set si [$inst findITerm SI]
    set old [$si getNet]
    $si disconnect
    if {$old != "NULL"} {
      release_scan_link $old
    }
  }
  set previous $head
  set position 1
  puts $new_file "$chain\t0\t[$head getName]\t[dict get $chain_clock $chain]"
  foreach inst [lrange $order 1 end] {
    [$inst findITerm SI] connect [[$previous findITerm QN] getNet]
    if {[[$previous findITerm CLK] getNet] == [[$inst findITerm CLK] getNet]} {
      incr leaf_links
    }
    incr all_links
    puts $new_file "$chain\t$position\t[$inst getName]\t[dict get $chain_clock $chain]"
    set previous $inst
    incr position
  }
}
close $new_file
set restitch_line [format "Scan chains in leaf order: %d of %d links within one clock net" $leaf_links $all_links]
puts $restitch_line
