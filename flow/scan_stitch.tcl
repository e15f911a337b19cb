# Scan chains of frontage_ipf, stitched by location after global placement

# Sourced by flow/global_place.tcl, with the design placed globally and the scan
# flop list of the swap stage at $build/scan_flops.tsv.

set scan_block [ord::get_db_block]
set core_chains 15
set row_height [[lindex [$scan_block getRows] 0] getSite]
set row_height [$row_height getHeight]

# Flops by clock
set flop_list [open $build/scan_flops.tsv]
gets $flop_list
set flops_by_clock [dict create core_clk {} ahb_hclk {}]
while {[gets $flop_list line] >= 0} {
  lassign [split $line \t] name clock
  set inst [$scan_block findInst $name]
  if {$inst == "NULL"} {
    error "scan flop $name of the swap stage is not in the design"
  }
  lassign [$inst getLocation] x y
  dict lappend flops_by_clock $clock [list $inst $x $y]
}
close $flop_list

# Chain order
# The core flops are cut into 15 stripes of equal count from west to east.
# Each stripe runs in bands two rows high, alternately south to north by
# band and west to east or back within a band, so that the links stay short.
proc snake_order {flops band_height} {
  set banded {}
  foreach flop $flops {
    lassign $flop inst x y
    set band [expr {$y / $band_height}]
    set key [expr {$band % 2 == 0 ? $x : -$x}]
    lappend banded [list $band $key $inst]
  }
  set ordered {}
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $banded]] {
    lappend ordered [lindex $entry 2]
  }
  return $ordered
}

set core_flops [lsort -integer -index 1 [dict get $flops_by_clock core_clk]]
set core_count [llength $core_flops]
set chains {}
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set first [expr {$chain * $core_count / $core_chains}]
  set last [expr {($chain + 1) * $core_count / $core_chains - 1}]
  lappend chains [snake_order [lrange $core_flops $first $last] [expr {2 * $row_height}]]
}
lappend chains [snake_order [dict get $flops_by_clock ahb_hclk] [expr {2 * $row_height}]]

# Chain ends
# Each chain starts and ends on a register of the ungated tree, so that the
# registers on scan_in and scan_out paths are clocked with the other port
# registers, and never ends on a synchronizer's first stage, so that its
# capture of the other clock's data never reaches scan_out. Of those, the
# register nearest the port moves to the chain's end.
proc first_stage {inst} {
  return [string match *first_stage* [$inst getName]]
}

proc gated {inst} {
  set net [[$inst findITerm CLK] getNet]
  if {$net == "NULL"} {
    return 0
  }
  set driver [$net getFirstOutput]
  return [expr {$driver != "NULL" && [string match ICG* [[[$driver getInst] getMaster] getName]]}]
}

proc nearest_index {order port allowed} {
  global scan_block
  set box [[$scan_block findBTerm $port] getBBox]
  set best -1
  set best_distance 0
  for {set index 0} {$index < [llength $order]} {incr index} {
    set inst [lindex $order $index]
    if {![{*}$allowed $inst]} {
      continue
    }
    lassign [$inst getLocation] x y
    set distance [expr {abs($x - [$box xCenter]) + abs($y - [$box yCenter])}]
    if {$best < 0 || $distance < $best_distance} {
      set best $index
      set best_distance $distance
    }
  }
  return $best
}

proc head_allowed {inst} {
  return [expr {![gated $inst]}]
}

proc tail_allowed {inst} {
  return [expr {![gated $inst] && ![first_stage $inst]}]
}

for {set chain 0} {$chain < [llength $chains]} {incr chain} {
  set order [lindex $chains $chain]
  set index [nearest_index $order scan_in\[$chain\] head_allowed]
  if {$index < 0} {
    error "scan chain $chain has no register on the ungated tree for its head"
  }
  set head [lindex $order $index]
  set order [linsert [lreplace $order $index $index] 0 $head]
  set index [nearest_index [lrange $order 1 end] scan_out\[$chain\] tail_allowed]
  if {$index < 0} {
    error "scan chain $chain has no register on the ungated tree for its tail"
  }
  incr index
  set tail [lindex $order $index]
  set order [lreplace $order $index $index]
  lappend order $tail
  lset chains $chain $order
}

# Chain heads and tails
# scan_in may feed an input buffer from buffer_ports, and scan_out is held
# low by a tie cell in the RTL, perhaps behind an output buffer. The chain
# starts after the input buffer and ends at the output buffer's input.
proc port_head_net {port} {
  global scan_block
  set bterm [$scan_block findBTerm $port]
  set net [$bterm getNet]
  if {$net == "NULL"} {
    set net [odb::dbNet_create $scan_block ${port}_net]
    $bterm connect $net
    return $net
  }
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isInputSignal] && [string match BUF* [$master getName]]} {
      return [[[$iterm getInst] findITerm Y] getNet]
    }
  }
  return $net
}

proc remove_tie {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match TIE* [[[$iterm getInst] getMaster] getName]]} {
      set tie [$iterm getInst]
      set loads 0
      foreach other [$net getITerms] {
        if {[$other isInputSignal]} {
          incr loads
        }
      }
      if {$loads == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $net
      }
      return
    }
  }
}

proc connect_tail {port tail_net} {
  global scan_block
  set bterm [$scan_block findBTerm $port]
  set net [$bterm getNet]
  set buffer "NULL"
  if {$net != "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver != "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
      set buffer [$driver getInst]
    }
  }
  if {$buffer != "NULL"} {
    set input [$buffer findITerm A]
    set old [$input getNet]
    $input disconnect
    $input connect $tail_net
  } else {
    set old $net
    if {$net != "NULL"} {
      $bterm disconnect
    }
    $bterm connect $tail_net
  }
  if {$old != "NULL" && $old != $tail_net} {
    remove_tie $old
  }
}

# Unstitched SI loops
# The timing-driven placement may have buffered a flop's QN net, and its SI
# pin then hangs behind a buffer. A buffer left without loads once its SI
# pin moves is removed, with the nets it drove.

set released 0
foreach clock {core_clk ahb_hclk} {
  foreach flop [dict get $flops_by_clock $clock] {
    set inst [lindex $flop 0]
    set si [$inst findITerm SI]
    set old [$si getNet]
    $si disconnect
    if {$old != "NULL" && $old != [[$inst findITerm QN] getNet]} {
      release_scan_link $old
      incr released
    }
  }
}

# Stitching
# SDFH has only QN, so every link inverts. The shift test reads the
# inversion from the chain file.
set chain_file [open $build/scan_chains.tsv w]
puts $chain_file "chain\tposition\tinstance\tclock"
for {set chain 0} {$chain < [llength $chains]} {incr chain} {
  set order [lindex $chains $chain]
  set clock [expr {$chain < $core_chains ? "core_clk" : "ahb_hclk"}]
  if {[llength $order] == 0} {
    error "scan chain $chain has no flops"
  }
  set previous [port_head_net scan_in\[$chain\]]
  set position 0
  foreach inst $order {
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
    puts $chain_file "$chain\t$position\t[$inst getName]\t$clock"
    incr position
  }
  connect_tail scan_out\[$chain\] $previous
}
close $chain_file

set lengths {}
foreach order $chains {
  lappend lengths [llength $order]
}
puts "Scan chains: [llength $chains], lengths $lengths"
puts "SI pins found behind a buffer: $released"

# Port buffers
# buffer_ports ran before the chains existed, so a scan port whose net was
# unused then meets a flop directly. Each such port gets its own buffer
# beside the pin.
set port_buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set port_buffers 0
foreach bterm [$scan_block getBTerms] {
  set port [$bterm getName]
  if {![regexp {^scan_(in|out)\[\d+\]$} $port]} {
    continue
  }
  set net [$bterm getNet]
  set buffered 0
  if {[$bterm getIoType] == "INPUT"} {
    set loads [lsearch -all -inline -not [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : ""}}] ""]
    if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
      set buffered 1
    }
  } else {
    set driver [$net getFirstOutput]
    if {$driver != "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]
        && [llength [$net getITerms]] == 1} {
      set buffered 1
    }
  }
  if {$buffered} {
    continue
  }
  set box [$bterm getBBox]
  set buffer [odb::dbInst_create $scan_block $port_buffer_master scan_port_buffer_$port_buffers]
  $buffer setLocation [$box xMin] [$box yMin]
  $buffer setPlacementStatus PLACED
  set inner [odb::dbNet_create $scan_block scan_port_net_$port_buffers]
  if {[$bterm getIoType] == "INPUT"} {
    foreach iterm [$net getITerms] {
      $iterm disconnect
      $iterm connect $inner
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $inner
  } else {
    $bterm disconnect
    $bterm connect $inner
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $inner
  }
  incr port_buffers
}
puts "Scan port buffers added: $port_buffers"
