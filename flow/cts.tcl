# Clock trees of frontage_ipf, with timing repair at the slow and fast corners

source flow/common.tcl
source flow/corners.tcl
source flow/clock_groups.tcl

read_corner_libraries
read_db $build/3_place.odb
read_constraints $sdc_file

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set db [ord::get_db]

# The platform's clock wire is an average of 51 ohm/um. We estimate the
# tree's wires on M5, which has 19.
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal M2-M7 -clock M4-M7
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_ASAP7_75t_*}
set_dont_use {SDFH*_ASAP7_75t_R SDFH*_ASAP7_75t_SL}

# SRAM clock pins
# The tree builder gives macros a tree of their own, apart from the
# registers. We take the SRAM clock pins off for the build and hang each
# SRAM on the register tree afterwards.
set core_clock_net [[$block findBTerm core_clk] getNet]
foreach inst [sram_instances] {
  [$inst findITerm clk] disconnect
}

# Trees
# The tree's buffers are SLVT. At SS they are about 15% faster than LVT
# (BUFx12 into 46 fF: 37.0 against 43.7 ps), which shortens the insertion
# and with it the share of each path that the 5% OCV takes.
set start [clock seconds]
clock_tree_synthesis -buf_list {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL} \
  -root_buf BUFx12_ASAP7_75t_SL -sink_clustering_enable -balance_levels -repair_clock_nets
puts "Clock tree synthesis: [expr {[clock seconds] - $start}] s"

# Leaf nets below a tree net, through buffers but not through clock gates
proc leaf_nets {net} {
  set leaves {}
  set drives_registers 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[string match BUF* [$master getName]]} {
      set output [[$inst findITerm Y] getNet]
      if {$output != "NULL"} {
        lappend leaves {*}[leaf_nets $output]
      }
    } elseif {[$master isSequential] && ![string match ICG* [$master getName]]} {
      set drives_registers 1
    }
  }
  if {$drives_registers} {
    lappend leaves $net
  }
  return $leaves
}

proc nearest_leaf {leaves x y} {
  set nearest ""
  set nearest_distance 0
  foreach net $leaves {
    set driver [[$net getFirstOutput] getBBox]
    set distance [expr {abs([$driver xCenter] - $x) + abs([$driver yCenter] - $y)}]
    if {$nearest == "" || $distance < $nearest_distance} {
      set nearest $net
      set nearest_distance $distance
    }
  }
  return $nearest
}

# Stray registers
# The builder leaves a few registers on a net of an upper level, where they
# are clocked up to 50 ps early. Each one moves to the nearest leaf below.
set strays 0
foreach net [$block getNets] {
  if {[$net getSigType] != "CLOCK"} {
    continue
  }
  set leaves [leaf_nets $net]
  if {[llength $leaves] < 2 || [lsearch -exact $leaves $net] < 0} {
    continue
  }
  set others [lsearch -all -inline -not -exact $leaves $net]
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isInputSignal] && [$master isSequential] && ![string match ICG* [$master getName]]} {
      set box [$iterm getBBox]
      $iterm disconnect
      $iterm connect [nearest_leaf $others [$box xCenter] [$box yCenter]]
      incr strays
    }
  }
}
puts "Stray registers moved to a leaf: $strays"

# Root buffers
# core_clk comes in at the middle of the south edge and runs up the corridor
# between the south bank pairs. Its root buffer stands at the corridor's
# north end, so that the port drives one straight wire instead of the long
# net to the builder's first buffers. ahb_hclk gets its root buffer beside
# its pin in the north-west corner. The builder skips a net that already has
# a buffer, so both go in after it.
set core [$block getCoreArea]
set core_pin [[$block findBTerm core_clk] getBBox]
set south_bank_top 0
foreach inst [sram_instances] {
  set box [$inst getBBox]
  if {[[$inst getMaster] getName] == "fakeram_256x64" && [$box yMin] == [$core yMin]} {
    set south_bank_top [$box yMax]
  }
}
set corridor_end [list [expr {[$core_pin xCenter] / double($dbu)}] [expr {$south_bank_top / double($dbu) + 1.5}]]
insert_buffer -buffer_cell BUFx12_ASAP7_75t_SL -net core_clk -location $corridor_end \
  -buffer_name core_clk_root_buffer -net_name core_clk_root
set ahb_pin [[$block findBTerm ahb_hclk] getBBox]
set ahb_corner [list [expr {[$ahb_pin xCenter] / double($dbu)}] [expr {[$core yMax] / double($dbu) - 0.5}]]
insert_buffer -buffer_cell BUFx12_ASAP7_75t_SL -net ahb_hclk -location $ahb_corner \
  -buffer_name ahb_hclk_root_buffer -net_name ahb_hclk_root

# Propagated clocks
# The port budgets count from the mean clock arrival at the registers, so
# the constraints are read again once the tree's wires are estimated. The
# estimate leaves out the nets of ideal clocks, so the clocks are propagated
# first.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set ::clock_tree_built 1
read_constraints $sdc_file

# Balancing
# The builder balances the gated branches against the free registers by its
# own estimate, which left the free registers about 60 ps after the
# contexts. We measure each gate's registers and the free registers at the
# slow corner and move them together with delay buffers: first the free
# trunk to the mean of the gated registers, then each gate to the free
# registers' mean. A buffer is added or taken out for every whole step of
# about one buffer's delay.
set delay_master [$db findMaster BUFx12_ASAP7_75t_SL]
set delay_step 21.5
set delay_index 0

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Arrivals of core_clk at the registers, by gate ("" for free registers)
proc gate_arrivals {} {
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  set groups {}
  foreach pin [sta::all_registers -clock_pins] {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    set master [$inst getMaster]
    if {[string match ICG* [$master getName]] || [$master isBlock]} {
      continue
    }
    set clock_pin [$inst findITerm CLK]
    set gate [clock_pin_gate $clock_pin]
    dict for {clock arrival} [slow_arrivals $pin] {
      if {$clock == "core_clk"} {
        dict lappend groups $gate $arrival
      }
    }
  }
  return $groups
}

# A delay buffer in front of one input pin, which alone takes its output
proc add_delay {iterm} {
  global block delay_master delay_index
  set net [$iterm getNet]
  set box [[$iterm getInst] getBBox]
  set buffer [odb::dbInst_create $block $delay_master clock_delay_$delay_index]
  $buffer setLocation [$box xMin] [$box yMin]
  $buffer setPlacementStatus PLACED
  set output [odb::dbNet_create $block clock_delay_net_$delay_index]
  $output setSigType CLOCK
  $iterm disconnect
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  $iterm connect $output
  incr delay_index
}

# The delay buffer that drives a pin alone, or NULL
proc delay_ahead {iterm} {
  set net [$iterm getNet]
  set driver [$net getFirstOutput]
  if {$driver == "NULL" || [llength [$net getITerms]] != 2 || [llength [$net getBTerms]] != 0} {
    return NULL
  }
  set inst [$driver getInst]
  if {![regexp {^(delaybuf_|clock_delay_)} [$inst getName]]} {
    return NULL
  }
  return $inst
}

# Takes a buffer out and drives its loads from its input net
proc remove_delay {inst} {
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  foreach load [$output getITerms] {
    if {[$load getInst] != $inst} {
      $load disconnect
      $load connect $input
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}

proc gated_mean {groups} {
  set all {}
  dict for {gate arrivals} $groups {
    if {$gate != ""} {
      lappend all {*}$arrivals
    }
  }
  return [mean $all]
}

set trunk_pin [[$block findInst clkbuf_regs_0_core_clk] findITerm A]
set groups [gate_arrivals]
set free_before [mean [dict get $groups ""]]
set gated_before [gated_mean $groups]
puts [format "Before balancing: free registers %.1f ps, gated registers %.1f ps" $free_before $gated_before]

set trunk_change 0
set offset [expr {$free_before - $gated_before}]
while {$offset > $delay_step / 2} {
  set inst [delay_ahead $trunk_pin]
  if {$inst == "NULL"} {
    break
  }
  remove_delay $inst
  incr trunk_change -1
  set offset [expr {$offset - $delay_step}]
}
while {$offset < -$delay_step / 2} {
  add_delay $trunk_pin
  incr trunk_change
  set offset [expr {$offset + $delay_step}]
}

set groups [gate_arrivals]
set target [mean [dict get $groups ""]]
set gates_changed 0
dict for {gate arrivals} $groups {
  if {$gate == ""} {
    continue
  }
  set gate_pin [[$block findInst $gate] findITerm CLK]
  set steps [expr {round(($target - [mean $arrivals]) / $delay_step)}]
  for {set n 0} {$n < $steps} {incr n} {
    add_delay $gate_pin
  }
  for {set n 0} {$n < -$steps} {incr n} {
    set inst [delay_ahead $gate_pin]
    if {$inst == "NULL"} {
      break
    }
    remove_delay $inst
  }
  if {$steps != 0} {
    incr gates_changed
  }
}

set groups [gate_arrivals]
set free_after [mean [dict get $groups ""]]
set gated_after [gated_mean $groups]
set balance_line [format "Balancing: trunk %+d buffers, %d gates moved; free registers %.1f to %.1f ps, gated registers %.1f to %.1f ps" \
  $trunk_change $gates_changed $free_before $free_after $gated_before $gated_after]
puts $balance_line

# SRAM clock buffers
# Each SRAM gets a BUFx8 at its clock pin, fed from the free tree's net
# nearest to it whose arrival, with the buffer's delay, comes closest to the
# registers' mean plus the SRAM's offset in the plan. Nets more than 60 um
# away are not considered.
set sram_master [$db findMaster BUFx8_ASAP7_75t_SL]
set sram_buffer_delay 38.0
set sram_reach [expr {60 * $dbu}]
set sram_offsets {fakeram_256x64 0.0 fakeram_256x128 0.0 fakeram7_256x32 0.0}

set feeds {}
foreach net [$block getNets] {
  if {[$net getSigType] != "CLOCK"} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver == "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  set gate [clock_pin_gate [[$driver getInst] findITerm A]]
  if {$gate != ""} {
    continue
  }
  set pin_name [string map {[ \\[ ] \\]} "[[$driver getInst] getName]/Y"]
  set arrivals [slow_arrivals [get_pins $pin_name]]
  if {![dict exists $arrivals core_clk]} {
    continue
  }
  lappend feeds [list $net [dict get $arrivals core_clk] [$driver getBBox]]
}

set index 0
foreach inst [sram_instances] {
  set pin [[$inst findITerm clk] getBBox]
  set wanted [expr {$target + [dict get $sram_offsets [[$inst getMaster] getName]] - $sram_buffer_delay}]
  set best ""
  set best_error 0
  foreach feed $feeds {
    lassign $feed net arrival box
    set distance [expr {abs([$box xCenter] - [$pin xCenter]) + abs([$box yCenter] - [$pin yCenter])}]
    if {$distance > $sram_reach} {
      continue
    }
    set error [expr {abs($arrival - $wanted)}]
    if {$best == "" || $error < $best_error} {
      set best $net
      set best_error $error
    }
  }
  if {$best == ""} {
    error "no free clock net within reach of [$inst getName]"
  }
  set buffer [odb::dbInst_create $block $sram_master sram_clock_buffer_$index]
  $buffer setLocation [$pin xCenter] [$pin yCenter]
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block sram_clock_$index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $best
  [$buffer findITerm Y] connect $net
  [$inst findITerm clk] connect $net
  incr index
}

connect_supplies
detailed_placement
optimize_mirroring

source flow/scan_restitch.tcl

# The repairs run in a session of their own (flow/cts_repair.tcl). In this
# one, repair_design stopped with ORD-2018 on a pin of a cell that the
# balancing or the chain order had removed through the database.
set channel [open $build/4_cts_tree.txt w]
foreach line [list "Stray registers moved to a leaf: $strays" $balance_line $restitch_line] {
  puts $channel $line
}
close $channel
write_db $build/4_cts_tree.odb
